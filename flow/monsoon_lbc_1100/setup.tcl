# Release 1.2, the 1,100 MHz speed grade
# The grade keeps release 1.x's libraries, cells, layers and rules, so it
# reads release 1.x's setup and changes only what follows from its clocks.
# Release 1.x's stage scripts stay as released, so the grade's stages are
# its own copies of them, changed where the grade's reports called for it.
source flow/monsoon_lbc/setup.tcl

set sdc(func) constraints/monsoon_lbc_1100_func.sdc

# synthesis target, the core_clk period in ps
set synth_period 909
