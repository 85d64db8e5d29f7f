# the platform prices clock wires at 51 ohm/um; the tree runs on M4 to M7,
# and M5 is the layer that its trunks mostly take
set_wire_rc -clock -layer M5

# double width and spacing for the trunk, given to its nets after the tree
create_ndr -name clock_trunk -width {M1:M3 *1 M4:M7 *2 M8:Pad *1} -spacing {M1:M3 *1 M4:M7 *2 M8:Pad *1}
