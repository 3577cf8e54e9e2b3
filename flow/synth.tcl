# FIFO READ PORTS
# The memory pass would copy each FIFO read pointer into an address register
# of the read port. The copies drive only private nets, so the stock renaming
# leaves them unnamed (seven flops in the framer), and the comparison with the
# RTL has to pair them by function. With -nordff the read pointer stays the
# only register.
set ::env(SYNTH_ARGS) [concat $::env(SYNTH_ARGS) -nordff]

source $::env(SCRIPTS_DIR)/synth.tcl
