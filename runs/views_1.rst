Hand-off views of route_6
=========================

``make views VIEWS_RUN=route_6`` wrote these views of the final database of
``route_6`` and checked each against it (``scripts/check_views.py``: pass).
The table is the manifest that ``scripts/list_views.py`` wrote beside them,
with the checksum cut to its first 16 hex digits; the views themselves are
build outputs and are not committed.

========================= =========== ================ ================================================
file                      bytes       sha256           source
========================= =========== ================ ================================================
markhor_hpe.gds           69,575,616  edbef6aaf4fc676c copy of 6_final.gds
markhor_hpe.lef           98,814      7bad3e4bed64321c write_abstract_lef on 6_final.odb
markhor_hpe_slow.lib      314,631     835b7e08b881d308 write_timing_model on 6_final.odb at SS, functional mode
markhor_hpe_typical.lib   314,130     90c4d9d14947d2a2 write_timing_model on 6_final.odb at TT, functional mode
markhor_hpe_fast.lib      313,789     4cac5666a2d7573c write_timing_model on 6_final.odb at FF, functional mode
markhor_hpe.v             5,820,803   32529006f40a17f4 write_verilog on 6_final.odb without fill, tap and decap cells
markhor_hpe_physical.v    12,059,006  a7065b496ace4b3e write_verilog on 6_final.odb with every cell and the supplies
markhor_hpe_slow.spef     81,403,489  2adf29d12eb87b2a copy of 6_final.spef for SS, as the kit's RCX rules hold one corner
markhor_hpe_typical.spef  81,403,489  2adf29d12eb87b2a copy of 6_final.spef for TT, as the kit's RCX rules hold one corner
markhor_hpe_fast.spef     81,403,489  2adf29d12eb87b2a copy of 6_final.spef for FF, as the kit's RCX rules hold one corner
markhor_hpe_func.sdc      296,175     b57afbf0b8659180 write_sdc on 6_final.odb at SS of constraints/markhor_hpe_func.sdc with the port budgets resolved, in place of the committed file
markhor_hpe_shift.sdc     291,313     f9f3d02e9528bba7 write_sdc on 6_final.odb at SS of constraints/markhor_hpe_shift.sdc with the port budgets resolved, in place of the committed file
markhor_hpe_pins.csv      32,296      ec1ce0b681d22d79 placed pins of 6_final.odb, every side
markhor_hpe_west_pins.csv 8,537       84f9e59344ac8ae9 placed ``ig_`` pins of 6_final.odb, south to north
markhor_hpe_east_pins.csv 9,662       6f70c6b502334dfa placed ``cal_`` pins of 6_final.odb, south to north
========================= =========== ================ ================================================
