# swap the scan inputs of two grad line capture registers with those of two
# registers of the reg_clk chain, which no placement puts on a core chain; at
# most one of the two leads its group, so the other splits it
s/( u_integrate\.u_fetch\.capture\\\[30\\\]\$_DFF_P_ SCD )/( swapped_a SCD )/
s/( u_regs\.wdata_sample\\\[26\\\]\$_DFF_PP0_ SCD )/( u_integrate.u_fetch.capture\\[30\\]$_DFF_P_ SCD )/
s/( swapped_a SCD )/( u_regs.wdata_sample\\[26\\]$_DFF_PP0_ SCD )/
s/( u_integrate\.u_fetch\.capture\\\[40\\\]\$_DFF_P_ SCD )/( swapped_b SCD )/
s/( u_regs\.wdata_sample\\\[27\\\]\$_DFF_PP0_ SCD )/( u_integrate.u_fetch.capture\\[40\\]$_DFF_P_ SCD )/
s/( swapped_b SCD )/( u_regs.wdata_sample\\[27\\]$_DFF_PP0_ SCD )/
