.. ----------------------------------------------------------------------
.. 31_register_names.rst
.. Flow run with synthesis that keeps the RTL's register names
.. ----------------------------------------------------------------------

=================================================
Run 31: synthesis with the RTL's register names
=================================================

Run 31 is the whole flow of commit 6badcd0, started from synthesis on a
clean clone (make synth, then make route and make eco, each with
NUM_CORES=12). Commit 6badcd0 changes synthesis only: the hook
flow/scripts/register_names.tcl (SYNTH_CANONICALIZE_TCL) maps the RTL's
register arrays to one named flop for each bit, keeps every flop and
recodes no state machine, so that the sign-off rtl check can pair each
RTL register with its flop. The RTL is that of e9e53c2, as in run 30.

The run has not finished. It reached detailed routing and fill; its
ECO stage was still routing when this record was written, and the fix
stage, finishing, GDS, sign-off and the project's checks have not run
on it. The last finished layout stays run 30 (part 30d).

1 Figures so far
================

=================== ====================================================================
Stage               Result
=================== ====================================================================
Synthesis           86,202 cells (run 30: 85,978), 3,554,580 um2 with the SRAMs
rtl check on the    PASS, 6 of 6 items in 166 s: signoff run signoff/vce_top.toml
synthesized         --only rtl, in a scratch clone whose 6_final.odb was a copy of this
netlist             run's 1_synth.odb; notes: compared only with scan_en = 0, scan
                    outputs not compared. This is not the check of a final netlist
Clock tree          repair after the tree: worst setup slack 0.00 ns, hold 0.15 ns
                    (placement estimates)
Global routing      no overflow after the extra iterations; repair on global-route
                    estimates ended at -1.21 ns (TNS -64.59 ns), hold +0.11 ns
Detailed routing    no violation (2 after 90% of the last pass, none at 100%)
=================== ====================================================================

2 Electrical
============

On run 30 the sign-off electrical check failed on one pin
(u_slice0/u_front.u_quant/_07553_/Y, 26.83 fF against 26.56 fF at
ss_100C_1v60) where the fix stage had counted no capacitance miss on
its own extraction of the same database. Two things were read in this
run, and neither is yet the cause:

- the extraction: the sign-off command extracts with the same OpenRCX
  commands, the same maximum and minimum rules of the kit and the same
  cut resistances as flow/scripts/eco_extract.tcl (read in the
  command's generated parasitics scripts);
- two corners in one session: an OpenROAD session with both corners
  loaded, as the fix stage has them, and a net annotated with 30 fF at
  the slow corner and 10 fF at the fast one, reported the o21ai_0
  driver over its 26.56 fF limit at the slow corner, as a session with
  the slow corner alone did.

A third comparison was made on this run's routed database
(5_3_fillcell.odb, before the ECO stage): an OpenROAD session set up as
the fix stage's (both corners' Liberty, 5_1_grt.sdc, propagated clocks,
the ECO stage's own extraction 5_4_eco_slow.spef and 5_4_eco_fast.spef
read with the path divider '/') found 320 slew and 25 capacitance
violators at ss_100C_1v60, and signoff run --only electrical on a copy
of the same database found the same 25 capacitance pins with the same
values (239.43 fF at u_slice0/place24830/X in both, and so on) and 320
slew pins. The session annotated every loaded net (4,546 drivers
without parasitics, all of them ports, tie cells, clkload cells and
unread flop outputs; none partly annotated). So on this database the
fix stage's timer sees what sign-off sees at ss_100C_1v60, and the
difference on run 30 is still not traced.

The same sign-off run also judged tt_025C_1v80, which the flow never
loads: 6 capacitance violators there, all SRAM read data pins over
their 27.56 fF limit, each also over its limit at ss_100C_1v60, where
the fix stage buffers such pins.
