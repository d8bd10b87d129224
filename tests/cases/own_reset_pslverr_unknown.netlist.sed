# expect: apb_pslverr is unknown
# check: reset-unknowns
# The data input of the flop behind apb_pslverr is left unknown.
/\\u_apb_regs\.apb_pslverr\$/,/;/s/\.D([^)]*)/.D(1'bx)/
