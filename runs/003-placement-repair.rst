Placement repair and capture registers
======================================

The first placement of the rebuilt RTL (flow as committed, 164,525 cells)
missed by 3.27 ns. The worst path ran from C3's read enable through a chain
of repair buffers::

    C3 A_MEN               -3.27  weak gate driving 0.19 pF after a rebuffer chain
    emit lane s1_vertex    -2.40
    lookup waiting slots   -2.23  3,386 endpoints

The placer's timing mode had kept 21,892 ``rebuffer`` cells (8.7% of the
area), strung in chains of up to 30 on the reset net, and the placement
stage ran no setup repair of its own. A probe that removed those buffers and
repaired once came to -1.35 ns, and showed the next cause: the SRAM capture
registers were legalized 150 to 230 um away from their macros' pins.

The flow now lets the placer weight nets without keeping its buffers
(``GPL_KEEP_OVERFLOW = 0``), repairs setup once after legalization
(flow/place_repair.tcl), and packs the capture registers into the first
three full rows at each macro's pin edge, held in place until that repair.
The channel density limit starts four rows off the pin edge.

=========  ===========  ================  =========================================
run        cells        placed WNS (ns)   note
=========  ===========  ================  =========================================
run1       164,525      -3.267            flow as committed
run6       164,525      -0.976            no kept buffers, one repair, capture rows
run8       155,714      -0.236            rebuilt back end
run9       147,640      -0.879            later RTL, lookup request port unregistered
run10      147,640      -0.139            run9 with the columns moved 2.4 to 2.9 um
=========  ===========  ================  =========================================

Every macro read-capture path now meets. Runs 9 and 10 differ only by a
column shift of a few microns, yet the path from the unregistered
``lookup_req_ready`` input to the lookup unit's request registers (11 to 14
gates, 3.0 mm from the port) moved from -0.88 to -0.14 ns. That input is
being registered at the port in the RTL. The same placement also carries
the compactor's read pointer 1.5 to 2.2 mm into the emit lanes and the
case-table enables.

Not run: a repeat of one placement to measure the run-to-run spread.
