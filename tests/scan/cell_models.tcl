#!/usr/bin/env tclsh
# Cell models of all three Vt flavours for netlist simulation

# The kit ships RVT models only, so the LVT and SLVT copies are renamed ones,
# with each shared primitive defined once. Flop and latch outputs get 10 ps:
# in a zero-delay run a flop behind a clock gate or tree buffer sees its clock
# a few delta cycles late and would take its neighbour's new value.

lassign $argv model_dir output
set primitives_seen {}
set out [open $output w]

foreach vt {R L SL} {
  foreach path [lsort [glob $model_dir/*.v]] {
    if {[file tail $path] eq "dff.v"} {
      continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    # One copy of each primitive
    set kept {}
    set skipping 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*primitive\s+(\w+)} $line -> name]} {
        set skipping [expr {$name in $primitives_seen}]
        lappend primitives_seen $name
      }
      if {!$skipping} {
        lappend kept $line
      }
      if {[regexp {^\s*endprimitive} $line]} {
        set skipping 0
      }
    }
    set text [join $kept "\n"]

    regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt" text
    regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);} text
    puts $out $text
  }
}
close $out
