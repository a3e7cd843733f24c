# Layout constraints: the functional mode as sign-off reads it
# The scan inputs exist only once the flops are swapped, so the floorplan hook
# sources this file again to pick up their setup cuts.
source [file join [file dirname [info script]] .. constraints func.sdc]
