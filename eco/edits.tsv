# ============================================================================
# edits.tsv
# Spare connections of the metal-only ECO on the base layout
# ============================================================================
# Columns: spare, function realized, inputs (PIN=NET), output (PIN=NET), and
# the base pins that the output takes over (INSTANCE/PIN=OLD NET). The scan
# output rows and their test_mode buffers are those that scripts/eco_spares.py
# chooses on the base layout with the two revision spares held; the revision
# rows follow the plan's section 15.3.
# spare               function  inputs                                                             output                replaces
spare_c36_inverter_x2 tie_high  A=spare_c36_tie                                                    Y=eco_tie_high        _052187_/C1=net10873
spare_c37_ao22_0      ao22      A1=_020272_,A2=_020331_,B1=_020647_,B2=_020647_                    Y=eco_rdata_value_9   _052206_/A1=_020272_,_052206_/A2=_020331_
spare_c51_buffer_x4   buffer    A=_010336_                                                         Y=eco_test_mode_0     -
spare_c80_buffer_x4   buffer    A=_010336_                                                         Y=eco_test_mode_1     -
spare_c61_buffer_x4   buffer    A=_010336_                                                         Y=eco_test_mode_2     -
spare_c60_buffer_x4   buffer    A=_010336_                                                         Y=eco_test_mode_3     -
spare_c81_ao22_1      and2      A1=_003003_,A2=_010336_,B1=spare_c81_tie,B2=spare_c81_tie          Y=eco_scan_out_0      _072338_/A=_003003_
spare_c52_ao22_1      and2      A1=_003019_,A2=eco_test_mode_0,B1=spare_c52_tie,B2=spare_c52_tie   Y=eco_scan_out_1      _072339_/A=_003019_
spare_c79_ao22_1      and2      A1=_000464_,A2=_010336_,B1=spare_c79_tie,B2=spare_c79_tie          Y=eco_scan_out_2      _072340_/A=_000464_
spare_c80_ao22_1      and2      A1=_002201_,A2=_010336_,B1=spare_c80_tie,B2=spare_c80_tie          Y=eco_scan_out_3      _072341_/A=_002201_
spare_c82_ao22_1      and2      A1=_000474_,A2=eco_test_mode_1,B1=spare_c82_tie,B2=spare_c82_tie   Y=eco_scan_out_4      _072342_/A=_000474_
spare_c62_ao22_1      and2      A1=_001905_,A2=eco_test_mode_2,B1=spare_c62_tie,B2=spare_c62_tie   Y=eco_scan_out_5      _072343_/A=_001905_
spare_c61_ao22_0      and2      A1=_001085_,A2=_010336_,B1=spare_c61_tie,B2=spare_c61_tie          Y=eco_scan_out_6      _072344_/A=_001085_
spare_c60_ao22_1      and2      A1=_000870_,A2=_010336_,B1=spare_c60_tie,B2=spare_c60_tie          Y=eco_scan_out_7      _072345_/A=_000870_
spare_c62_ao22_0      and2      A1=_000962_,A2=eco_test_mode_2,B1=spare_c62_tie,B2=spare_c62_tie   Y=eco_scan_out_8      _072346_/A=_000962_
spare_c83_ao22_1      and2      A1=net12837,A2=eco_test_mode_1,B1=spare_c83_tie,B2=spare_c83_tie   Y=eco_scan_out_9      _072347_/A=net12837
spare_c94_ao22_1      and2      A1=_000475_,A2=eco_test_mode_3,B1=spare_c94_tie,B2=spare_c94_tie   Y=eco_scan_out_10     _072348_/A=_000475_
spare_c93_ao22_0      and2      A1=_000452_,A2=eco_test_mode_3,B1=spare_c93_tie,B2=spare_c93_tie   Y=eco_scan_out_11     _072349_/A=_000452_
spare_c92_ao22_1      and2      A1=_000454_,A2=eco_test_mode_3,B1=spare_c92_tie,B2=spare_c92_tie   Y=eco_scan_out_12     _072350_/A=_000454_
spare_c91_ao22_1      and2      A1=_000958_,A2=eco_test_mode_3,B1=spare_c91_tie,B2=spare_c91_tie   Y=eco_scan_out_13     _072351_/A=_000958_
spare_c90_ao22_1      and2      A1=_000469_,A2=eco_test_mode_3,B1=spare_c90_tie,B2=spare_c90_tie   Y=eco_scan_out_14     _072352_/A=_000469_
spare_c89_ao22_1      and2      A1=_000024_,A2=eco_test_mode_3,B1=spare_c89_tie,B2=spare_c89_tie   Y=eco_scan_out_15     _072353_/A=_000024_
