# ==============================================================================
# place_post.tcl : top fixes after global placement
# ==============================================================================

source $::env(VBC_STRIP_GUARD_TCL)
source $::env(VBC_IO_REGISTERS_TCL)
source $::env(VBC_SCAN_THREAD_TCL)
