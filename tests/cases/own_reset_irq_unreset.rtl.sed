# expect: apb_irq is unknown
# check: reset-unknowns
# file: rtl/apb_regs.sv
# DONE and IRQ_ENABLE lose their resets, so apb_irq starts unknown.
/^      irq_enable        <= 1'b0;$/d
/^      done      <= 1'b0;$/d
