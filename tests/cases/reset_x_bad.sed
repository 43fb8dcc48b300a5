# the ingress forgets to reset its buffer count, which drives pix_ready
/^ *count *<= 2'd0;$/d
