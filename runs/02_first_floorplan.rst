.. ----------------------------------------------------------------------
.. 02_first_floorplan.rst
.. First floorplan of the full design
.. ----------------------------------------------------------------------

==============================
Run 2: first floorplan
==============================

The first floorplan of the 100,159-cell netlist stopped three times.

The floorplan's own setup repair (repair_timing with unbuffer, sizeup and
swap) ran for over twelve minutes without gain, and the run was stopped.
Its worst path was the reset tree, not yet buffered::

    1740* | 0 | 386 | 0 | 0 | 136 | +0.0% | -24.824 | -957.5 | -21645.0 | 2777 | u_regs.axi_bresp\[1\]$_DFFE_PN0P_
     31.94   32.20 ^ _166919_/Y (sky130_fd_sc_hd__inv_1)

A single inv_1 drove the synchronized core reset to every flip-flop. Such
nets are buffered by repair_design at placement, so the floorplan now only
strips ABC's buffers (REMOVE_ABC_BUFFERS = 1). The next attempt spent most
of its 5 min 18 s in the stage report on the unbuffered netlist, so the
stage reports are skipped as well (SKIP_REPORT_METRICS = 1). It then
failed in macro placement on the names::

    [ERROR FLW-0901] SRAM u_slice0.u_front.u_pred.u_linebuf_0.u_macro has no place in the floorplan

The RTL holds the predictor inside u_front, one level below the slice. The
macro and check scripts now accept any levels between u_sliceN and u_pred
or u_ratebuf, and the places of run 3 followed.

Table 1. Floorplan stage

======================== ============= ============
Figure                   First attempt Run 3
======================== ============= ============
Floorplan stage time     over 12 min   58 s
Macros placed            0             10
======================== ============= ============
