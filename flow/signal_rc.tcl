# Signal wires as the long nets route
# The platform prices every signal wire at 32 ohm/um, between M2 and M3. Short
# nets hardly notice, since their load is mostly pins, but the crossings of the
# SRAM row route on M4 to M7 at 12 to 20 ohm/um, and repair on the platform's
# value spaces their repeaters too close and adds buffers that the routed
# layout does not need. Estimates on a placement take M4 and M5 instead. After
# global routing each net is priced by the layers that it was given.
set_wire_rc -signal -layers {M4 M5}
