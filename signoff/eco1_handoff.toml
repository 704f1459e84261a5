# Hand-off views of release 1.1 held to the ones rebuilt from its layout, and faults of its hand-off checks

# hand-off folder of make ECO=eco1 handoff (HANDOFF)
[vars]
handoff = "build/eco1/handoff"

# release views in views/1.1, copied by make eco1-views
[[rebuilt]]
committed = "views/1.1/attock_pic.lef"
built = "$handoff/attock_pic.lef"

[[rebuilt]]
committed = "views/1.1/attock_pic_slow_1p08V_125C.lib"
built = "$handoff/attock_pic_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.1/attock_pic_typ_1p20V_25C.lib"
built = "$handoff/attock_pic_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.1/attock_pic_fast_1p32V_m40C.lib"
built = "$handoff/attock_pic_fast_1p32V_m40C.lib"

# Release 1.1.1's models in views/1.1.1, copied by make eco1-model-views: the functional ones with
# power, and the shift ones
[[rebuilt]]
committed = "views/1.1.1/attock_pic_slow_1p08V_125C.lib"
built = "$handoff/power/attock_pic_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.1.1/attock_pic_typ_1p20V_25C.lib"
built = "$handoff/power/attock_pic_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.1.1/attock_pic_fast_1p32V_m40C.lib"
built = "$handoff/power/attock_pic_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/1.1.1/attock_pic_shift_*.lib"
built = "$handoff/attock_pic_shift_*.lib"

# Each fault damages a built view in the copy and runs the check on it. Every built prerequisite
# is passed to make with -o, and the results go to a folder of their own, so that nothing is
# rebuilt and no earlier pass stands in for the check.

# abstract, with one east ring pin moved 0.42 um off its west partner and off the layout
[[fault]]
name = "eco1_abstract_pin_moved"
build = "python3 handoff/alter_view.py pin $handoff/attock_pic.lef 'ring_out_data[1]' --dy 0.42"
command = "make ECO=eco1 -o $handoff/attock_pic.lef -o $handoff/work/attock_pic.def check-lef"
says = "CHECK lef FAIL"
needs = ["$handoff/work/attock_pic.def"]

# The abstract against release 1.0's, with the antenna metal area of the first pin raised. The
# layout check reads no antenna figure, so only this check sees it.
[[fault]]
name = "eco1_abstract_antenna_changed"
build = "sed -i '0,/ANTENNAPARTIALMETALAREA/s/ANTENNAPARTIALMETALAREA [0-9.]*/ANTENNAPARTIALMETALAREA 1.000000/' $handoff/attock_pic.lef"
command = "make ECO=eco1 -o $handoff/attock_pic.lef check-lef-unchanged"
says = "CHECK lef-unchanged FAIL"

# slow model, with the clock-to-output of m_axis_tvalid 20% late
[[fault]]
name = "eco1_model_arc_late"
build = "python3 handoff/alter_view.py arc $handoff/attock_pic_slow_1p08V_125C.lib m_axis_tvalid --related clk --factor 1.2"
command = """make ECO=eco1 HANDOFF_CORNERS=slow_1p08V_125C MODEL_CHECKS=$handoff/models_fault \
    -o $handoff/attock_pic_slow_1p08V_125C.lib -o $handoff/attock_pic.v -o $handoff/attock_pic_slow_1p08V_125C.spef \
    -o $handoff/attock_pic_func.sdc -o $handoff/attock_pic_shift_slow_1p08V_125C.lib \
    -o $handoff/attock_pic_shift_views.sdc check-models"""
says = "models: slow_1p08V_125C: FAIL"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]
release = true

# row, with the ring outputs of the slow model 20% late while the netlists stay as routed
[[fault]]
name = "eco1_row_model_late"
build = "python3 handoff/alter_view.py arc $handoff/attock_pic_slow_1p08V_125C.lib ring_out_data --related ring_in_clk --factor 1.2"
command = """make ECO=eco1 HANDOFF_CORNERS=slow_1p08V_125C ROW_RESULTS=$handoff/row_fault \
    -o $handoff/attock_row.v -o $handoff/attock_pic_slow_1p08V_125C.lib -o $handoff/attock_pic.v \
    -o $handoff/attock_pic_slow_1p08V_125C.spef row-timing"""
says = "the models and the netlists disagree on the ring"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]

# clear path, with release 1.0's routed netlist in place of the change's, so none of its cells is there
[[fault]]
name = "eco1_clear_path_missing"
build = "cp build/handoff/attock_pic.v $handoff/attock_pic.v"
command = """make ECO=eco1 HANDOFF_CORNERS=slow_1p08V_125C CLEAR_PATH=$handoff/clear_path_fault \
    -o $handoff/attock_pic.v -o $handoff/attock_pic_slow_1p08V_125C.spef -o $handoff/attock_pic_func.sdc clear-path"""
says = "clear path: found 0 of the 25 pins of the clear logic"
needs = ["build/handoff/attock_pic.v", "$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]

# slow shift model, with the clock-to-output of chains 0 to 6 20% late
[[fault]]
name = "eco1_shift_model_arc_late"
build = "python3 handoff/alter_view.py arc $handoff/attock_pic_shift_slow_1p08V_125C.lib scan_out --related clk --factor 1.2"
command = """make ECO=eco1 HANDOFF_CORNERS=slow_1p08V_125C MODEL_CHECKS=$handoff/models_shift_fault \
    -o $handoff/attock_pic_shift_slow_1p08V_125C.lib -o $handoff/attock_pic_slow_1p08V_125C.lib -o $handoff/attock_pic.v \
    -o $handoff/attock_pic_slow_1p08V_125C.spef -o $handoff/attock_pic_func.sdc -o $handoff/attock_pic_shift_views.sdc \
    check-models"""
says = "models: shift_slow_1p08V_125C: FAIL"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]
release = true

# row in shift, with the same late scan outputs in the slow shift model while the netlists stay as routed
[[fault]]
name = "eco1_row_shift_model_late"
build = "python3 handoff/alter_view.py arc $handoff/attock_pic_shift_slow_1p08V_125C.lib scan_out --related clk --factor 1.2"
command = """make ECO=eco1 HANDOFF_CORNERS=slow_1p08V_125C ROW_SHIFT_RESULTS=$handoff/row_shift_fault \
    -o $handoff/attock_row.v -o $handoff/attock_pic_shift_slow_1p08V_125C.lib -o $handoff/attock_pic.v \
    -o $handoff/attock_pic_slow_1p08V_125C.spef -o $handoff/logs/model_shift_slow_1p08V_125C.log row-timing-shift"""
says = "the models and the netlists disagree on the scan ports"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]

# slow model with power, with its leakage set to 1 W
[[fault]]
name = "eco1_model_leakage_wrong"
build = "sed -i 's/cell_leakage_power : [0-9.e+-]*;/cell_leakage_power : 1.0;/' $handoff/power/attock_pic_slow_1p08V_125C.lib"
command = """make ECO=eco1 HANDOFF_CORNERS=slow_1p08V_125C -o $handoff/attock_pic_slow_1p08V_125C.lib \
    -o $handoff/power/attock_pic_slow_1p08V_125C.lib -o $handoff/power/analysis/slow_1p08V_125C/groups.json \
    -o build/eco1/power/final/load/groups.json check-model-power"""
says = "CHECK model-power FAIL"
needs = ["$handoff/power/analysis/slow_1p08V_125C/instances.rpt", "build/eco1/power/final/load/instances.rpt"]
