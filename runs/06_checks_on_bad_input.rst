.. ----------------------------------------------------------------------
.. 06_checks_on_bad_input.rst
.. Project checks seen to fail on bad inputs
.. ----------------------------------------------------------------------

=====================================
Run 6: checks on bad inputs
=====================================

Each of the project's flow checks was seen to fail on a bad input. Table
1 lists the input and the line it printed. Inputs from runs 3 to 5 are the
real placements; the last two were made for the purpose from the run 5
placement and are kept in the build folder only.

Table 1. Checks against bad inputs

=============================== ================================================ ==========================================================================
Check                           Bad input                                        Result
=============================== ================================================ ==========================================================================
utilization                     run 3 placement on the estimated die             FAIL utilization: 53.8% for 46% +- 2
unconnected supply              run 3, spare cells skipped by global_connect     FAIL supplies: 6920 faults, first spare_150_tie/VGND
unconstrained endpoint          run 3, shift SDC with false paths on outputs     FAIL shift check_setup: Warning: There are 163 unconstrained endpoints.
port registers                  runs 3 and 5                                     FAIL port registers: 1058 over 200 um
constraint matching nothing     shift SDC plus set_false_path -from scan_inn*    FAIL shift constraints match: 2 warnings ... port 'scan_inn*' not found.
illegal macro                   run 5 with the slice 1 rate buffer moved 400 um  FAIL macro places and orientations: ... overlaps u_slice1.u_ratebuf.u_ram.u_macro
                                north onto the line buffer row                   FAIL legal placement: DPL-0033
clock insertion and skew        trial trees of runs 4 and 5                      func clk_core slow 5.199 ns, skew 1.320 ns, FAIL
=============================== ================================================ ==========================================================================

Each failing run ended with a non-zero exit and its count line, for
example '1 passed, 1 failed'. The check was not seen to fail on a wrong
pin side, a wrong macro orientation, a broken scan chain or a signal
layer above met4, because no such input was made.
