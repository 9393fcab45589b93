# ----------------------------------------------------------------------
# register_names.tcl
# Keeps the RTL's register names and structure through synthesis
# ----------------------------------------------------------------------
#
# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) after the RTL
# is read and elaborated, before any optimization.
#
# Why: the sign-off rtl check compares the final netlist with the RTL
# register by register. On flow runs 29 and 30 it failed 3,654 of 9,452
# registers, 6 outputs and 344 SRAM inputs, with 349 RTL registers and
# 92 netlist registers that it could not pair. One traced case: seven
# u_regs.read_data flops, each loaded with the same bit of the block ID,
# were merged into read_data[28]; another: the bits of unpacked arrays
# took other names in the netlist (u_slice0.u_ec.predicted[0][4] to [11]
# for predicted[1] and predicted[2]).
#
#   - memory_collect and memory_map turn the RTL's register arrays into
#     one flop for each word and bit, named after the array and index,
#     before the flow's own passes can rename or merge them;
#   - keep on every flop stops synthesis from merging equal flops or
#     removing those whose value is constant or unread, so that each RTL
#     register has its own flop of the same name;
#   - fsm_encoding "none" stops the state machines from being extracted
#     and recoded, so that their state registers keep the RTL's codes.
# Cost: flow run 31 synthesized 86,202 cells, 224 more than run 30
# without this hook.

memory_collect
memory_map
opt_clean
setattr -set keep 1 t:$*dff*
setattr -set fsm_encoding "\"none\"" w:*
