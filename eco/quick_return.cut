# Cut points of the quick-return patch, for the ECO stage's cut option.
#
# keep REVISION MODULE WIRE: a wire that the kept syntheses hold as a net of
# its own (REVISION is base, patched or both). The new registers take their
# inputs from the patched one too.
#
# cut BASE PATCHED BITS SCOPE: the routed net that carries BASE (a wire of the
# base RTL) gives its loads whose end points all lie in SCOPE the patched
# value PATCHED instead. BITS is a range, and {bit} in the names takes each
# bit of it. SCOPE is a pattern of end points (register/PIN, or * for all).

keep both wqm_group row
keep both wqm_group append
keep both wqm_group link_row
keep both wqm_group link_next
keep both wqm_group next_row
keep both wqm_port capture_data
keep patched wqm_port request_data
keep patched wqm_port head_data
keep both wqm_csr control_hit
keep both wqm_csr read_value
keep both wqm_issue port_issue
keep both wqm_issue port_candidate

# input NAME PIN and TERMS: an input of a new register built as an AND of
# terms, NAME/PIN being the net at a pin of a register and wire:NAME a wire
# of the patched RTL, ~ marking a complement. The port lane's quick bit loads
# only with a deschedule (kind 4, bits 62:59 of the operation), and the D
# pins of the kind already hold the issue and reset conditions.
input u_issue.p2_quick D and ~u_issue.p2_ops[62]/D u_issue.p2_ops[61]/D ~u_issue.p2_ops[60]/D ~u_issue.p2_ops[59]/D wire:u_ts_port.head_data[8] ~u_csr.quick_enable/QN

# insert 0 of the links write buffer: the address and the group-next field.
# The base synthesis keeps the port lane's link row only as the row's tail
# (bits 19:10 of the row).
cut u_group.row[{bit+10}] u_group.link_row[{bit}] 0:9 u_entry.u_links_buffer.*
cut u_group.link_next[{bit}] u_group.link_next[{bit}] 0:9 u_entry.u_links_buffer.g_entry[*].entry_data[{bit}]/D

# head and tail of the port lane's P3 group row
cut u_group.next_row[{bit}] u_group.next_row[{bit}] 0:19 u_group.g_p3[0].p3_data[{bit}]/D

# tag bit 0 of the tag-switch port, which a deschedule's quick bit replaces
cut u_ts_port.capture_data[8] u_ts_port.request_data[8] - *

# CONTROL read
cut u_csr.read_value[0] u_csr.read_value[0] - u_csr.core_rdata[0]/D
