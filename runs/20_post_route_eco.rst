.. ----------------------------------------------------------------------
.. 20_post_route_eco.rst
.. Repair on extracted parasitics by ECO on run 17's routed database
.. ----------------------------------------------------------------------

=========================================================
Run 20: post-route ECO on the routed database of run 17
=========================================================

Run 17 missed setup by 1.991 ns at ss_100C_1v60 once extracted, after
global routing's estimates had shown +0.001 ns, and broke the slew limit
at 1,308 pins (runs/17_full_pass.rst, section 6). Run 20 is the scripted
ECO stage of the route target (flow/scripts/eco_extract.tcl,
eco_route.tcl and eco_detail.tcl) run on run 17's routed and filled
database (5_3_fillcell.odb) in a build folder of its own, on seven or
eight threads and on twelve for detailed routing, to be followed by the
flow's finishing steps and the sign-off command.

1 Extraction
============

eco_extract.tcl extracted the routed database with OpenRCX, the kit's
maximum rules for the slow corner and its minimum rules for the fast
one, in 130 s. Read back in the ECO session, OpenSTA gave the sign-off
command's figures of run 17 exactly::

    ECO extracted: setup -1.991 ns (TNS -174.47), hold 0.092 ns, 1308 slew and 150 capacitance violations

2 Why the wires are slow
========================

Two of the worst slew nets, read with the extracted SPEF, the DEF of
run 17 and, for the load slew, a trial session that ran repair_design
without repeaters on the same parasitics (it left them as they were):

========================== ======== ============================= ============= ========= =========
Net                        Driver   Loads                         Routed wire   Wire cap  Load slew
========================== ======== ============================= ============= ========= =========
u_slice1/u_front.u_ich/    buf_12   13, 0.7 to 0.9 mm away        2.57 mm (met1 0.439 pF  2.16 ns
net20030                                                          0.85, met2
                                                                  1.24)
u_slice1/u_front.u_pred/   buf_4    9 (3 cells, 6 diodes),        2.59 mm (met1 0.468 pF  2.31 ns
net21043                            0.92 mm away                  1.06, met2
                                                                  1.09)
========================== ======== ============================= ============= ========= =========

Both run two to three times their span, most of it on met1 and met2,
whose resistance per micron is 5.7 times met3's in the platform's layer
RC. A least-squares fit of extracted capacitance against routed length
over 35,914 nets of run 17 (slow corner; the nets whose names the two
readers matched) gave 0.175, 0.191, 0.217 and 0.202 fF/um on met1 to met4,
against 0.172, 0.136, 0.215 and 0.148 in the platform's layer RC, so
the flow's estimates are low by about 40% on met2 and met4, but the
larger error is the detours of detailed routing in congested areas,
which no estimate before it sees.

3 The ECO round
===============

The stage ran as committed in 78518c0, on seven threads. In order:

* scan_out: the eight AND gates with scan_en, as the stitch now makes
  them, each B input on the scan_en leaf net nearest the port;
* port buffers (buf_4) on scan_in[0] to [3] and scan_out[0] to [7],
  whose nets met a gate or flop with no buffer between;
* 51 clock buffers (clkbuf_8) at the pin centre of clock leaves more
  than 300 um from their driver: 37 regions of 16 sinks or fewer of the
  pixel port registers in u_pwr_ctrl, hung on spine buffers beside the
  root 0.5 to 2.2 mm away, the clock pins of the ten SRAMs (0.4 to
  2.0 mm), and four other small regions off the ungated branch, among
  them the core reset synchronizer and spare_142_flop;
* repair_design on the extracted parasitics with sizing free of the
  platform's footprint rule, repeaters on every wire over 600 um and
  20% slew and capacitance margin (783 slew, 101 capacitance and 983
  long-wire nets found; 604 cells resized, 1,198 buffers in 1,251
  nets), then setup repair with a 0.1 ns margin (8 buffers, 23 pin
  swaps, 8 clones) and hold repair with 0.02 ns (none needed)::

    ECO extracted: setup -1.991 ns (TNS -174.47), hold 0.092 ns, 1308 slew and 150 capacitance violations
    ECO after repair_design: setup -0.915 ns (TNS -83.41), hold 0.113 ns, 48 slew and 15 capacitance violations
    ECO after setup repair: setup -0.035 ns (TNS -0.04), hold 0.113 ns, 35 slew and 15 capacitance violations

  The nets that the repair makes are seen without wires until routed.

* legalization of the 2,112 new or changed cells, every other cell
  locked (largest move 221 um, HPWL +1%), and the wires of the 12,764
  nets whose pins changed taken off (11,159 had wires);
* global routing of the nets without wires (12,444), 30 congestion
  iterations in 32 minutes, 7,709 gcells still over capacity (met1
  1,951, met2 2,488, met3 2,148, met4 1,122), left to detailed routing;
* detailed routing of the changed nets, then antenna repair while any
  violation is left, port shapes, fill and supplies (eco_detail.tcl).

4 Global routing of the changes
===============================

The round was first written with incremental global routing
(global_route -start_incremental before the edits, -end_incremental
after them), as the flow's ECO recipe goes. With the 12,764 changed
nets it was still in maze routing after about 20 minutes with the
default 50 congestion iterations (one attempt) and after 44 minutes with
5 (a second), and both were stopped; a third, with the layer
adjustments at zero, was stopped after 8 minutes in the same state to
free its cores for the full global routing below. The stage now runs global_route over the design as
the flow's own step does: it routed the 12,444 nets without wires and
kept the others' wires, in 32 minutes, and left 7,709 gcells over
capacity after 30 iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            712012        154191           21.66%             4 /  1 / 1951
    met2            766382        147136           19.20%             1 /  5 / 2488
    met3            813188        135446           16.66%             6 /  1 / 2148
    met4            602605         81374           13.50%             1 /  4 / 1122
    Total          2894187        518147           17.90%            12 / 11 / 7709

5 Detailed routing
==================

The first detailed route (seven threads) stopped after 20 minutes, at
90% of its first pass, with::

    [ERROR DRT-1231] Pin u_pwr_ctrl/cfg_step\[6\]$_DFFE_PN0P_/RESET_B does not have access point

and the retry of commit 78518c0 did not find the instance, since it
took the backslashes out of its name. Commit f36221a split the stage:
eco_route.tcl writes the database after global routing
(5_4_eco_grt.odb) and eco_detail.tcl routes from it, looks the name up
as written, and takes the wires off the pin's net and the nets of every
cell within 3 um of it (33 nets here). From that database, on twelve
threads, the first pass finished in 9 minutes with 59,191 violations
(run 17's own first pass over the whole design: 81,089)::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0     25      0      0      0      4      0      0      0
    Metal Spacing        0      0   3541      0   1893      0   1034      0    156
    Min Hole             0      0     19      0      3      0      0      0      0
    NS Metal             0      0      1      0      0      0      0      0      0
    Recheck             93      0   3861      0   3331      0   3361      0   1042
    Short                0      5  15260     26   8853     16  11185     20   5462

Later passes (threads as above)::

    pass         1      2      3      4      5      6      7      8
    violations  59,191 14,918 12,585  4,867  3,066  2,534  2,332  2,214

    pass         9     10     11     12     13     14     15     16
    violations   2,128  2,037  1,926  1,885  1,865  1,832  1,780  1,741

    pass        17     18     19     20     21     22     23     24
    violations   1,707  2,213  2,022  1,954  1,652  1,563  1,526  1,458

    pass        25     26     27     28     29     30     31     32
    violations   1,394  2,378  1,905  1,784  1,692  1,634  1,236  1,108

    pass        33     34     35     36     37     38     39     40
    violations   1,048  1,409  1,185  1,107  1,058    963    929    912

    pass        41     42     43     44     45     46     47     48
    violations     826  1,189  1,071    979    872    833    769    757

After pass 11 the remaining violations were nearly all shorts (met1
383, met2 672, met3 592, met4 196, with 82 spacing), and they fall by
2 to 8% a pass where run 17's own route (81,089 after its first pass)
went from 1,492 to none in nine. The router stops at its 64th pass.
Where the shorts lie was not read: the router writes its report only at
the end, and the stage now asks for one every five passes (commit
fed45be). Likely causes, not yet separated: the 7,709 gcells that
global routing left over capacity, and new cells placed into the
crowded slices (1,198 repeaters, and the clock and port buffers beside
dense pin rows).

6 Finish and sign-off
=====================

Not reached: detailed routing was at pass 48 with 757 violations when
this record was written, about 3 h 5 min after the final attempt's
edits began (38 minutes of it in the first detailed route, which
stopped at DRT-1231); the incremental global routing tried before had
taken another 1 h 15 min. The stage's repair is shown to work on the extracted
parasitics; its routing of so many changed nets in the crowded slices
is not. The next round of the stage, or a new full run with the flow's
own repair closer to the extracted figures (section 2), should leave
the ECO fewer nets to route.
