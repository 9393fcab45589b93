.. ----------------------------------------------------------------------
.. README.rst
.. Flow runs of vce_top and their figures
.. ----------------------------------------------------------------------

==================
vce_top flow runs
==================

Each run that decided something has a record in this folder. The runs
are listed in table 1. Slack is at ss_100C_1v60 with placement
parasitics, with ideal clocks up to run 8 and propagated clocks after a
tree. Run 15 gives the slack after repair at global routing,
with global-route parasitics, run 17 the sign-off command's slack on
the routed database with extracted parasitics, run 20 the ECO's
slack on extracted parasitics before its own changes were routed, and
run 21 the sign-off command's worst slack on its final database, with
the TNS that OpenSTA read on the same parasitics in the ECO session, and
runs 22 to 25, 27 to 30, 32 and 33 the sign-off command's slack, TNS
and hold on their final databases, and run 26 the fix stage's own
extraction of its first round's routed result (it was stopped in its
second round).
Hold is at the fast corner. Overflow is the count of
gcells over capacity at global routing. DRC is the detailed router's
violation count. Runs 1
to 6 were made on an uncommitted tree over commit 7f9a877, with the RTL
as it stood at the time, and run 7 on a clean clone of its commit.

Table 1. Runs

==== ============================ ================= ======== ========== ======= ======== ========= ================================ =========
Run  Record                       Stage reached     WNS (ns) TNS (ns)   Hold    Overflow DRC       Area                             Commit
==== ============================ ================= ======== ========== ======= ======== ========= ================================ =========
1    01_synthesis_recipe          synthesis         n/a      n/a        n/a     n/a      n/a       102,568 to 128,756 cells         7f9a877+
2    02_first_floorplan           floorplan, failed n/a      n/a        n/a     n/a      n/a       100,159 cells                    7f9a877+
3    03_placement_first_die       detailed place    -4.91    -5557.7    +0.50   not run  n/a       1.098 mm2 cells, 53.8%           7f9a877+
4    04_trial_clock_tree          trial tree        -4.91    -5557.7    n/a     not run  n/a       insertion 5.266 ns, skew 1.697   7f9a877+
5    05_flow_ci_resized_die       detailed place,   -4.59    -5047.9    +0.42   not run  n/a       0.941 mm2 cells, 44.2%,          7f9a877+
                                  trial tree                                                       insertion 5.199 ns, skew 1.320
6    06_checks_on_bad_input       checks only       n/a      n/a        n/a     n/a      n/a       n/a                              7f9a877+
7    07_ci_after_path_fixes       detailed place    -4.75    -4668.6    +0.42   not run  n/a       0.929 mm2 cells, 44.0%           1f0ce64
8    08_clock_structure           trial tree        not run  not run    not run not run  n/a       insertion 4.113 ns, skew 0.803   1f0ce64+
9    09_repair_after_tree         tree, repair      -2.825   -4681.5    not run not run  n/a       1,496 resized, 303 buffers       8f96b66+
                                  (stopped)
10   10_clock_regions             trial trees       n/a      n/a        n/a     not run  n/a       insertion 3.633 ns, skew 0.344   8f96b66+
11   11_first_pass_global_route   global route      -8.37    -3248.1    +0.15   4,808    n/a       44.8%, insertion 3.511 ns,       a020e64+
                                  (stopped)                                     gcells             skew 0.389
12   12_synthesis_by_module       synthesis         n/a      n/a        n/a     n/a      n/a       84,952 cells, 0.686 mm2          0877064
13   13_rtl_fixes_placed          global route      -2.53    -432.0     +0.15   732      n/a       86,321 cells, 44.5%, insertion   bd1c8f6
                                  (stopped)                                     gcells             4.351 ns, skew 0.432
14   14_ci_resized_die            detailed place,   -1.35    -48.5      +0.31   0 (t19)  n/a       85,426 cells, 45.9%,             c5fbc57
                                  trial tree and                                                   insertion 3.696 ns, skew 0.312
                                  global route
15   15_first_full_pass           global route,     -0.021   -0.04      +0.15   0        144,345   run 14 placement; insertion      c5fbc57+
                                  detailed route                                         after     3.696 ns, skew 0.312; 6,624
                                  (stopped)                                              pass 1    diodes, 13 antenna nets left
16   16_port_registers_held       detailed place    +0.02    0          +0.29   not run  n/a       85,426 cells, 45.9%; CI          95846bf
17   17_full_pass                 GDS, sign-off     -1.991   -174.5     +0.092  0        0         run 16 placement; 8,105 diodes;  ac7f9ec
                                  (not signed off)                                                 extracted: insertion 3.867 ns,
                                                                                                   skew 0.980; 588 setup misses
18   18_padded_placement          global route,     -0.026   -0.03      +0.15   0        28,385    cells padded by a site, HPWL     2b63f0a
                                  detailed route                                         after     +11.5%; insertion 3.684 ns,
                                  (stopped)                                              pass 3    skew 0.342; 9,568 diodes,
                                                                                                   24 antenna nets left
19   19_clock_trials              trial trees       +0.02    0          +0.15   not run  n/a       best insertion 3.672 ns          4a43f04+
                                  (run 18 place)                                                   (far regions split), skew 0.355
20   20_post_route_eco            ECO on run 17's   -0.035   -0.04      +0.113  7,709    757       run 17's routed database;        78518c0,
                                  routed database,  (ECO,    (ECO,      (ECO)   gcells   after     2,112 cells new or changed       f36221a
                                  detailed route    before   before             (ECO)    pass 48   (1,198 repeaters, 51 clock
                                  (stopped)         routing) routing)                              buffers); hold before routing
21   21_calibrated_repair         GDS, sign-off     -6.749   -744.4     -0.008  0        0         46.1%, 927,734 um2 placed;       99b9e8b,
                                  (not signed off)                      (shift)                    5,622 + 567 diodes; ECO 420      2eb9056
                                                                                                   cells; extracted: insertion
                                                                                                   4.245 ns, skew 1.438
22   22_reroute_eco               GDS, sign-off     -0.225   -0.44      +0.085  0        0         5,550 + 1,310 diodes; ECO        b27b893,
                                  (not signed off)                                                 repaired on a new global route   7f5e22e,
                                                                                                   and rerouted the block;          11f1a35,
                                                                                                   extracted: insertion 3.922 ns,   2e0b566
                                                                                                   skew 1.199
23   23_post_route_fix            GDS, sign-off     -0.060   -0.06      +0.044  0        0         run 22 to its ECO, then the fix  acef97a
                                  (not signed off)                                                 stage: 21 port skew stages, 115
                                                                                                   sinks to nearer leaves, 58 cells
                                                                                                   sized; extracted: insertion
                                                                                                   3.922 ns, skew 1.092
24   24_two_round_fix             GDS, sign-off     +0.227   0.00       +0.104  0        0         run 22 to its ECO, then the fix  1b46673,
                                  (not signed off)                                                 stage in two rounds with every   f9f7d93
                                                                                                   unchanged cell held in place:
                                                                                                   354 and 64 nets routed again;
                                                                                                   extracted: insertion 3.918 ns,
                                                                                                   skew 1.091
25   25_branch_balance            GDS, sign-off     +0.258   0.00       +0.060  0        0         clean build from synthesis; fix  03db99e
                                  (not signed off)                                                 stage balances 75 clock branches
                                                                                                   (6 stages out, 91 in); 461 and
                                                                                                   48 nets routed again; extracted:
                                                                                                   insertion 3.687 ns, skew 0.862
26   26_region_roots              fix stage round 1 -0.223   -0.65      +0.024  n/a      0         run 25's ECO database; 29        c32541d
                                  routed (stopped)  (round 1 (round 1   (round                     region roots out, 155 balance
                                                    routed)  routed)    1)                         stages out; 1,253 nets routed
                                                                                                   again (23 passes); extracted:
                                                                                                   sinks 2.778 to 3.915 ns; step
                                                                                                   turned off (da1c39e)
27   27_fix_as_committed          GDS, sign-off     +0.306   0.00       +0.060  0        0         run 25's ECO database, the       da1c39e
                                  (not signed off)                                                 committed fix stage: 460 and 60
                                                                                                   nets routed again; extracted
                                                                                                   (maximum rules): insertion
                                                                                                   3.858 ns, skew 0.883
28   28_clock_routes              GDS, sign-off     +0.121   0.00       +0.074  0        0         trial 28b on run 25's ECO        6b0b019,
     (trial 28b)                  (not signed off)                                                 database: clock routes held to   af4a03c
                                                                                                   met3 and met4, 29 region roots
                                                                                                   out, second-round balance with
                                                                                                   a 0.4 ns window; 1,253 and 169
                                                                                                   nets routed again; extracted
                                                                                                   (maximum rules): insertion
                                                                                                   3.466 ns, skew 0.516; trials
                                                                                                   28a and 28c without figures
29   29_rtl_repairs               GDS, sign-off     +0.266   0.00       +0.072  0        0         repaired RTL (e80ade8,           0fcd766,
                                  (not signed off;                                                 0fcd766): 84,908 cells, 46.1%;   2228be6
                                  rtl check fails)                                                 6,413 + 299 diodes, ECO 1,285;
                                                                                                   fix stage mended in the run (two
                                                                                                   sinkless leaf buffers removed);
                                                                                                   652 and 230 nets routed again;
                                                                                                   extracted (maximum rules):
                                                                                                   insertion 3.681 ns, skew 0.762
30   30_write_commit_guard        GDS, sign-off     +0.048   0.00       +0.078  0        0         write commit stage (e9e53c2):    e9e53c2,
                                  (not signed off;                                                 85,978 cells, 46.2%; 7,056       f3caa91,
                                  electrical                                                       diodes; ECO stopped once         d8957c8,
                                  and rtl fail)                                                    (GRT-0116); fix stage in four
                                                                                                   rounds (30d); in three (30c):
                                                                                                   -0.164 ns, in two (30b):         21dc7c4
                                                                                                   -0.320 ns; extracted (maximum
                                                                                                   rules): insertion 3.738 ns,
                                                                                                   skew 0.627
31   31_register_names            ECO stage (fix    n/a      n/a        n/a     0        0         synthesis keeps register names   6badcd0
                                  stage not run)                                                   (6badcd0): 86,202 cells; rtl
                                                                                                   check on the synthesized
                                                                                                   netlist 6 of 6
32   32_electrical_reports        GDS, sign-off     +0.174   0.00       +0.057  0        0         fix stage reads the timer's      4aafdf3,
                                  (SIGNOFF OPEN:                                                   worst-pin report beside its      8e8cd6b,
                                  size; folder                                                     violator report (8e8cd6b) and    ab25a16
                                  lost with the                                                    ends with a closing round that
                                  machine)                                                         found nothing to repair; rtl
                                                                                                   check 6 of 6 on the placed and
                                                                                                   clock tree databases
33   33_both_mends                GDS, sign-off     +0.174   0.00       +0.057  0        0         run 32 repeated from synthesis   26fe4e1
                                  (SIGNOFF OPEN:                                                   on a clean clone (its folder
                                  size)                                                            lost): 86,202 cells, 46.1%;
                                                                                                   electrical and rtl pass;
                                                                                                   extracted (maximum rules):
                                                                                                   insertion 3.588 ns, skew 0.532
==== ============================ ================= ======== ========== ======= ======== ========= ================================ =========

