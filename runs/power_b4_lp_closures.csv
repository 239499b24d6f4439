closure,def,typed_from,power_mw,clock_power_mw,sequential_power_mw,combinational_power_mw,gate_cells,gate_mw,below_gate_cells,below_gate_mw,free_clock_cells,free_clock_mw
first closure,287097a5,"the power record at commit 11df087, which took it from an earlier form of flow/power_table.py run on copies of the sign-off folder and netlist of the revision's first sign-off on DEF 287097a5",49.034,10.678,17.530,2.970,255,0.657,2243,1.438,743,8.583
second closure,9a93abd1,"the tables that flow/power_table.py generated from the sign-off folder of route_b4_lp on DEF 9a93abd1 and its routed netlist, as committed in the power record at commit 11df087",48.737,10.360,17.484,3.036,290,0.707,1880,1.213,749,8.440
release 3.0,ab4e83bc,"the tables that flow/power_table.py generated from the sign-off folder of route_b4_lp on DEF ab4e83bc and its routed netlist, as committed in the power record at commit 3f921bc",48.726,10.372,17.488,3.010,290,0.707,1880,1.214,749,8.451
release 3.1,2047b3ba,"the tables that flow/power_table.py generated from the sign-off folder of release 3.1's route_b4_lp on DEF 2047b3ba and its routed netlist, as committed in the power record at commit 15527b6",48.610,10.196,17.510,3.047,299,0.740,1941,1.265,587,8.192
report_path_repair,3285567a,,,,,,,,,,,
