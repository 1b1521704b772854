# faults: the fix of each serious review finding undone
#
# Each configuration names its release, which the faults that build then
# build, rtl_faults, the folder of the patches that match its RTL
# (tests/faults for rtl/, tests/faults/frozen for the frozen RTL of releases
# 1.0 to 1.3, tests/faults/release_1.4 for release 1.4's copy), and
# layout_faults, the folder for the RTL that its layout is built from, and
# floorplan_faults, that of the floorplan fault (release 1.5 keeps release
# 1.4's core size, so its copy lets the outline grow again).
# Release 1.4's copy of the RTL and release 2.0's 64-lane copy
# (tests/faults/release_2.0) must not be made again over a planted fault, so
# the commands that run make keep them as they are (-o).

# first review
[[fault]]
name = "s1_late_sweep_start"
patch = "$rtl_faults/s1_late_sweep_start.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
name = "s2_history_read_every_cycle"
patch = "$rtl_faults/s2_history_read_every_cycle.patch"
fails = "bench:run/test=formats,seed=3"

# At 32 lanes a write two cycles late always meets a read of another bank,
# so only the 64-lane run of the bench shows it.
[[fault]]
name = "s3_lag_write_two_after_read"
patch = "$rtl_faults/s3_lag_write_two_after_read.patch"
command = "make lanes-run LANES_RUNS=64:workload:21 RELEASE=$release -o build/eco_r14/design.json -o build/l64/source.stamp"
says = "accessed twice"

[[fault]]
name = "s4_three_entry_upper_queue"
patch = "$rtl_faults/s4_three_entry_upper_queue.patch"
fails = "bench:run/test=workload,seed=1"

# The reset check also simulates the synthesized netlist, so the patched RTL
# is synthesized first.
[[fault]]
name = "s5_gate_enable_without_reset"
patch = "$rtl_faults/s5_gate_enable_without_reset.patch"
build = "make synth THREADS=1 RELEASE=$release -o build/eco_r14/design.json -o build/l64/source.stamp"
command = "make reset-check CHECK_THREADS=1 RELEASE=$release -o build/eco_r14/design.json -o build/l64/source.stamp"
says = "FAIL status_read"

# The chains are stitched at placement, so the shift runs on the placed
# netlist and not on the final one. The clean copy shifts through the placed
# database of the layout, and the patched copy through its own placement.
# The placement of releases 1.0 to 1.4 comes from the frozen RTL, and that
# of release 1.5 from rtl/, so the fault is planted in layout_faults.
[[fault]]
name = "s5_gate_test_enable_off"
patch = "$layout_faults/s5_gate_test_enable_off.patch"
build = "make place THREADS=1 RELEASE=$release"
needs = ["build/flow/results/asap7/cde/$flow_variant/3_place.odb"]
command = "make scan-shift CHECK_STAGE=3_place CHECK_THREADS=1 RELEASE=$release"
says = "FAIL scan_shift"

[[fault]]
name = "s6_capture_locked_across_arm"
patch = "$rtl_faults/s6_capture_locked_across_arm.patch"
fails = "bench:run/test=framing,seed=4"

[[fault]]
name = "s7_latch_on_last_write"
patch = "$rtl_faults/s7_latch_on_last_write.patch"
fails = "bench:run/test=peaks,seed=2"

[[fault]]
name = "s8_lag_banks_over_south_strip"
patch = "$floorplan_faults/s8_lag_banks_over_south_strip.patch"
build = "make place THREADS=1 RELEASE=$release"
command = "make check-floorplan THREADS=1 RELEASE=$release"
says = "FAIL utilization"

# second review
[[fault]]
name = "r1_pipeline_kept_at_arm"
patch = "$rtl_faults/r1_pipeline_kept_at_arm.patch"
fails = "bench:run/test=framing,seed=4"

[[fault]]
name = "r2_request_record_reset"
patch = "$rtl_faults/r2_request_record_reset.patch"
fails = "bench:run/test=resets,seed=7"

[[fault]]
name = "r3_ack_follows_answer"
patch = "$rtl_faults/r3_ack_follows_answer.patch"
fails = "bench:run/test=resets,seed=7"

[[fault]]
name = "r4_first_sweep_block_zero"
patch = "$rtl_faults/r4_first_sweep_block_zero.patch"
fails = "bench:run/test=control,seed=6"

# found in verification
[[fault]]
name = "v1_answer_taken_in_core_reset"
patch = "$rtl_faults/v1_answer_taken_in_core_reset.patch"
fails = "bench:run/test=reset_sweep,seed=8,verilator+rand+reset+2"
