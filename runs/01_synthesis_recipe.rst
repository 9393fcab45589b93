.. ----------------------------------------------------------------------
.. 01_synthesis_recipe.rst
.. Synthesis recipe against cell count and run time
.. ----------------------------------------------------------------------

===================================
Run 1: synthesis recipe
===================================

The first synthesis of the full RTL used the recipe that had closed
pipelines at size on sky130hd: SYNTH_ARGS = -noabc, ABC_AREA = 1 (whose
script maps for delay) and an empty ADDER_MAP_FILE. Yosys reported::

    128756 3.62E+06 cells
    Chip area for module '\vce_top': 3616405.460000
    Elapsed time: 18:57.66[h:]min:sec. CPU time: user 1204.56

ABC broke the logic into nand2_1, nor2_1, inv_1 and o21ai_0 (78,500 of the
cells). That count is above the 111,000 logic cells that sign-off allows
in files.synth (1.5 times the 74,000 of the limits), and the synthesis
alone took most of the CI budget. Two other recipes were run on one later
RTL snapshot: the stock ORFS recipe (ABC speed script, Yosys's own ABC
pass, the platform adder map) and the speed script with -noabc and no
adder map.

Table 1. Recipes, flat synthesis of vce_top on 1 thread

============================== ======== =========== ===== ===== ======= ========
Recipe                         Cells    Area (mm2)  dfxtp dfrtp fa/ha   Time
============================== ======== =========== ===== ===== ======= ========
-noabc, ABC_AREA=1, no adders  128,756  0.771       8,942 1,104 0/0     19:00
stock (speed, adder map)       82,059   0.727       8,214 1,101 3,878/  10:27
                                                                5,984
-noabc, ABC_AREA=0, no adders  102,568  0.779       8,270 1,105 0/0     14:31
============================== ======== =========== ===== ===== ======= ========

Areas exclude the 2.845 mm2 of SRAM. The stock recipe maps every adder to
ripple chains of fa_1 and ha_1, which the one-cycle reconstruction loop
cannot afford at the slow corner (a full adder takes about 1.2 ns there).
The flow now uses the last recipe (-noabc, ABC_AREA = 0, no adder map),
which stays within the size limit and leaves adders to ABC's delay
restructuring. On the RTL of run 3 it gave 100,159 cells in 13:42.

Not checked: the timing of the three netlists was not compared at
placement, because each full placement takes over half an hour. All three
counts are well above the 37,000 cells the specification aims at, so the RTL size (in
particular ICH_ENTRIES, specification section 7) is still open.
