# ==========================================================================
# model_timing.tcl  Timer setting of laypnr for the hand-off timing models
# ==========================================================================
#
# laypnr times the inputs of one gate that carry one signal as switching
# together, by default, and so shortens that gate's least delay. The
# sign-off's timer, OpenSTA in OpenROAD, times them one by one, as does the
# read-back of the views. The models are written the way the block was
# signed off: with the default, the slow model asked 60 ps more hold at
# s_axi_wstrb[2] than the flat netlist gave, where one port reaches two
# inputs of an a221oi (laypnr's report_dcalc: "Inputs that switch together:
# delay -0.0527"). The layout stages keep the default, which only adds
# margin there. Revision D0's final timing reads this file too, so that its
# endpoint table pairs with the sign-off's (up to 85 ps apart at a few
# register endpoints of C0 without it).

set_joint_inputs 0
