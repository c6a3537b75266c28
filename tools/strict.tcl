# the run ends by these checks alone: placement, hold and limits wait for
# the clock tree and routing
check_run {clocked timed}
source $::env(CHECK_SCRIPT)
