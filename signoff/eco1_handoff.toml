# Hand-off views of release 1.1 held to the ones rebuilt from its layout, and faults of its hand-off checks

# hand-off folder of make ECO=eco1 handoff (HANDOFF)
[vars]
handoff = "build/eco1/handoff"

# release views in views/1.1, copied by make eco1-views
[[rebuilt]]
committed = "views/1.1/attock_pic.lef"
built = "$handoff/attock_pic.lef"

[[rebuilt]]
committed = "views/1.1/attock_pic_*.lib"
built = "$handoff/attock_pic_*.lib"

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
    -o $handoff/attock_pic_func.sdc check-models"""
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
