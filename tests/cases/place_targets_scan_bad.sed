# swap the scan inputs of a grad line capture register and an ingress register
s/( u_integrate\.u_fetch\.capture\\\[30\\\]\$_DFF_P_ SCD )/( swapped SCD )/
s/( u_ingress\.x\\\[0\\\]\$_DFFE_PP0P_ SCD )/( u_integrate.u_fetch.capture\\[30\\]$_DFF_P_ SCD )/
s/( swapped SCD )/( u_ingress.x\\[0\\]$_DFFE_PP0P_ SCD )/
