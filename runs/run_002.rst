.. ==========================================================================
.. run_002.rst  TopMetal1 strap pitch for static drop
.. ==========================================================================

==========================================
Run 2: TopMetal1 straps at 50.4 um pitch
==========================================

1. Cause
========

The grid first used TopMetal1 straps 2.2 um wide at a pitch of 75.6 um,
as the kit's default grid does. The placed layout's own static analysis
(default activity, 1.08 V, 0.22 W) read 2.8% on VDD and 2.7% on VSS. An
earlier netlist of the same RTL read 4.7% on VSS beside the north SRAMs,
where the Metal1 rails end at the macro and reach only one strap. The
limit is 3% on each rail.

2. Fix
======

The straps now stand 50.4 um apart. Each Metal1 rail segment then reaches
a strap within 25 um, and the drop fell to about half. Placement and
timing are unchanged, since the grid does not move cells.

The following table gives the drop before and after, on the same netlist
and placement.

=====================  ===========  ===========
Figure                 75.6 um      50.4 um
=====================  ===========  ===========
VDD worst drop         30.4 mV      17.6 mV
VDD share of 1.08 V    2.82%        1.63%
VSS worst drop         28.6 mV      15.8 mV
VSS share of 1.08 V    2.65%        1.46%
=====================  ===========  ===========

3. Not checked
==============

The estimate uses the timer's default activity, not the workload. The
sign-off drop check needs the routed layout and the workload's power, and
is still open.
