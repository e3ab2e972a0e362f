# The grade's setup repair in release 1.x's clock-tree stage, in place of its
# single repair_timing call there (released_stage.tcl puts it in). Hold
# repair and detailed placement follow as released.

# Setup: the grade closes setup by Vt first. LVT and SLVT cells share
# footprints, so a swap costs no area against the utilization band. Release
# 1.x's repair then takes what the swaps left. The area after each step is
# reported.
report_cell_area $report_dir/cts_area_tree.txt
repair_timing -setup -sequence vt_swap -setup_margin 40 -repair_tns 100 -max_utilization 75
report_cell_area $report_dir/cts_area_vt.txt
report_corner_slacks $report_dir/cts_vt_slack.txt
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_utilization 75
report_cell_area $report_dir/cts_area_setup.txt
