# M6 RESERVE
# M6 is the only horizontal layer over the macros, where it carries straight
# wires that neither end nor change layer. Its reserve for pin access and
# vias is cut from the flow's 25% to 20%.
set_global_routing_layer_adjustment M6 0.20
