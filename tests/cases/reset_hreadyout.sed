# Bus interface with ahb_hreadyout left without reset
/^      ahb_hreadyout <= 1'b1;$/d
