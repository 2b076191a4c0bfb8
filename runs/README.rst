Runs
====

Each run that decided something has a record of its own in this folder. Slack
is setup at the slow corner and hold at the fast one, in the main mode (func),
in picoseconds, with ideal clocks and the slow corner for hold before the tree;
cells count taps but no fillers, and the area is that of
report_design_area, macros included.

=================================== ========================= ======= ===== ====== ======== ===== =================
Run                                 Stage reached             WNS     TNS   Hold   Overflow DRC   Area (cells)
=================================== ========================= ======= ===== ====== ======== ===== =================
:doc:`001_top_place_checks`         detailed place            +41.0   0     +31.7  --       --    84,976 um2 (12,901)
:doc:`002_top_clock_tree`           clock tree                +35.4   0     +7.5   --       --    85,055 um2 (13,568)
:doc:`003_top_route`                ECO and GDS               +148.9  0     +8.6   0        0     85,199 um2 (15,581)
:doc:`004_top_signoff`              sign-off, partial         +141.9  0     +8.2   0        0     85,202 um2 (15,658)
:doc:`005_partition_route`          partition ECO             +40.0   0     +8.2   0        0     10,481 um2 (24,809)
:doc:`006_partition_signoff`        sign-off, whole           +52.1   0     +9.5   0        0     10,481 um2 (24,809)
:doc:`007_top_ir`                   sign-off, partial         +85.3   0     +10.9  0        0     85,207 um2 (15,787)
:doc:`008_top_eco_own_checks`       top ECO                   +76.0   0     +13.3  0        0     85,250 um2 (16,518)
:doc:`009_partition_signoff`        sign-off, whole           +52.1   0     +9.5   0        0     10,481 um2 (24,809)
:doc:`010_top_signoff`              sign-off, whole           +84.1   0     +8.3   0        0     85,285 um2 (17,137)
:doc:`011_clean_signoff`            clone, empty build folder +84.1   0     +8.3   0        0     85,285 um2 (17,137)
:doc:`012_clock_slew_hold`          partition, whole          +39.1   0     +8.1   0        0     10,442 um2 (24,328)
:doc:`012_clock_slew_hold`          top, whole                +85.9   0     +12.8  0        0     85,242 um2 (16,365)
:doc:`013_clean_record`             clone, empty build folder +85.9   0     +12.8  0        0     85,242 um2 (16,365)
:doc:`014_release`                  release 1.0               +85.9   0     +12.8  0        0     85,242 um2 (16,365)
:doc:`015_eco_test_isolation`       ECO, whole                +85.9   0     +12.8  0        0     85,243 um2 (16,373)
:doc:`016_release_1_1`              release 1.1               +85.9   0     +12.8  0        0     85,243 um2 (16,373)
:doc:`017_eco_scan_exit`            own check                 +85.9   0     +12.8  0        0     85,243 um2 (16,373)
:doc:`018_spares_partition`         partition spares          +39.1   0     +8.1   0        0     10,474 um2 (24,760)
:doc:`019_spares_top`               top spares                +85.9   0     +12.8  0        0     85,260 um2 (16,595)
:doc:`020_release_1_2`              release 1.2               +85.9   0     +12.8  0        0     85,260 um2 (16,595)
:doc:`021_scan_exit_metal`          metal ECO, whole          +39.0   0     +12.8  0        0     85,260 um2 (16,595)
:doc:`022_release_1_3`              release 1.3               +39.0   0     +12.8  0        0     85,260 um2 (16,595)
:doc:`023_grade_950_layout`         950 MHz partition, routed +42.5   0     +6.5   0        0     10,497 um2 (25,030)
:doc:`023_grade_950_layout`         950 MHz top, routed       +18.6   0     +15.2  0        0     85,248 um2 (16,246)
:doc:`024_grade_950_signoff`        950 MHz partition, whole  +52.0   0     +7.3   0        0     10,530 um2 (25,462)
:doc:`024_grade_950_signoff`        950 MHz top, whole        +22.2   0     +15.0  0        0     85,265 um2 (16,468)
:doc:`026_skid_drain`               1.4 top, with spares      +43.8   0     +14.1  0        0     85,262 um2 (16,681)
:doc:`026_skid_drain`               2.1 top, with spares      +31.7   0     +15.4  0        0     85,277 um2 (16,531)
:doc:`027_skid_drain_signoff`       1.4 top, whole            +54.9   0     +14.0  0        0     85,262 um2 (16,681)
:doc:`027_skid_drain_signoff`       2.1 top, whole            +35.2   0     +15.1  0        0     85,277 um2 (16,531)
:doc:`028_kept_cells_reset_ready`   1.4 top, with spares      +83.6   0     +13.2  0        0     85,286 um2 (16,800)
:doc:`028_kept_cells_reset_ready`   2.1 top, with spares      +42.0   0     +11.8  0        0     85,300 um2 (16,778)
:doc:`028_kept_cells_reset_ready`   1.4 top, whole            +79.2   0     +13.3  0        0     85,286 um2 (16,800)
:doc:`028_kept_cells_reset_ready`   2.1 top, whole            +46.6   0     +11.7  0        0     85,300 um2 (16,778)
:doc:`029_flat_hold_exit_rule`      1.4 top, with spares      +83.6   0     +13.2  0        0     85,308 um2 (17,104)
:doc:`029_flat_hold_exit_rule`      2.1 top, with spares      +8.0    0     +11.8  0        0     85,310 um2 (16,859)
:doc:`029_flat_hold_exit_rule`      1.4 top, whole            +79.2   0     +13.3  0        0     85,308 um2 (17,104)
:doc:`029_flat_hold_exit_rule`      2.1 top, whole            +13.1   0     +11.7  0        0     85,310 um2 (16,859)
=================================== ========================= ======= ===== ====== ======== ===== =================

The pictures ``carbon_lrc.png`` and ``flow_partition.png`` are copies of the
layout pictures that the finish stage of each level writes (``make gds-top``
and ``make gds-partition``), and ``carbon_lrc_eco.png`` is the release 1.1
top's (``make gds-eco``). ``flow_partition_spares.png`` and
``carbon_lrc_spares.png`` are those of release 1.2 (``make
gds-spares-partition`` and ``make gds-spares-top``). ``spare_groups_*.png``
mark each spare group of release 1.2 in red over the macros in blue and the
placed cells in grey; ``scripts/spare_picture.py`` writes them from each
level's DEF (``make spare-pictures``). ``carbon_lrc_scan_exit.png`` is the release 1.3 top's
(``make gds-scan-exit``), and ``scan_exit_change.png`` a close view of its
change beside the power controller (``make scan-exit-picture``): the two
spares in use in red, the controller's gates, flops and drivers in orange,
and the five routed nets by layer (M2 blue, M3 green, M4 yellow, M5 pink,
M6 violet, M7 cyan), drawn from the DEF by ``scripts/change_picture.py``.
``carbon_lrc_950.png`` and ``flow_partition_950.png`` are those of the
950 MHz grade's spare stages (``make grade-950 GOAL="gds-spares-partition
gds-spares-top"``), the top's of release 2.1. ``carbon_lrc_1_4.png`` is the
release 1.4 top's spare stage's (``make release-1-4-layouts``).
