# Before the placement's repair
set flow_dir [file dirname [info script]]
source $flow_dir/signal_rc.tcl
source $flow_dir/flop_drive.tcl
