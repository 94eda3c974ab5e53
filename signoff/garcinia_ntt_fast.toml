# Sign-off of release 2.0: the 1.6 GHz grade (625 ps at SS) of release 1.3,
# in the outline of the 678 ps design
include = "signoff/garcinia_ntt_fast.limits.toml"
design = "grade/fast/design.json"
patience = 3

# The grade's final stage is its spare layout, 12_spares, placed on the
# Vt-recovered layout as in release 1.2. -D final=10_recovered -D
# gds=recovered, or final=9_eco and gds=final, judge an earlier stage.
[vars]
layout_dir = "build/fast/layout"
base_dir = "build/layout"
final = "12_spares"
gds = "spares"

[files]
synth = "build/fast/synth/garcinia_ntt.v"
def = "$layout_dir/$final.def"
gds = "$layout_dir/$gds.gds"

# The grade takes release 1.3's place on the die: the same outline, ports,
# pin shapes and order, and the same power grid on M8 and M9 with its feed
# points. Cells, the clock tree and the wiring up to M7 are its own.
[frozen]
start = "$base_dir/13_to_fabric.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9", "V9", "Pad"]

[[mode]]
name = "func"
sdc = ["constraints/fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
# Feed points under the bumps, printed by flow/bump_sources.py from the final DEF
[power]
sources.VDD = [["M9", 7.860, 4.818], ["M9", 7.860, 10.151], ["M9", 7.860, 15.484], ["M9", 7.860, 54.818], ["M9", 7.860, 60.151], ["M9", 7.860, 65.484], ["M9", 7.860, 104.818], ["M9", 7.860, 110.151], ["M9", 7.860, 115.484], ["M9", 7.860, 154.818], ["M9", 7.860, 160.151], ["M9", 7.860, 165.484], ["M9", 47.860, 4.818], ["M9", 47.860, 10.151], ["M9", 47.860, 15.484], ["M9", 57.860, 4.818], ["M9", 57.860, 10.151], ["M9", 57.860, 15.484], ["M9", 47.860, 54.818], ["M9", 47.860, 60.151], ["M9", 47.860, 65.484], ["M9", 57.860, 54.818], ["M9", 57.860, 60.151], ["M9", 57.860, 65.484], ["M9", 47.860, 104.818], ["M9", 47.860, 110.151], ["M9", 47.860, 115.484], ["M9", 57.860, 104.818], ["M9", 57.860, 110.151], ["M9", 57.860, 115.484], ["M9", 47.860, 154.818], ["M9", 47.860, 160.151], ["M9", 47.860, 165.484], ["M9", 57.860, 154.818], ["M9", 57.860, 160.151], ["M9", 57.860, 165.484], ["M9", 97.860, 4.818], ["M9", 97.860, 10.151], ["M9", 97.860, 15.484], ["M9", 107.860, 4.818], ["M9", 107.860, 10.151], ["M9", 107.860, 15.484], ["M9", 97.860, 54.818], ["M9", 97.860, 60.151], ["M9", 97.860, 65.484], ["M9", 107.860, 54.818], ["M9", 107.860, 60.151], ["M9", 107.860, 65.484], ["M9", 97.860, 104.818], ["M9", 97.860, 110.151], ["M9", 97.860, 115.484], ["M9", 107.860, 104.818], ["M9", 107.860, 110.151], ["M9", 107.860, 115.484], ["M9", 97.860, 154.818], ["M9", 97.860, 160.151], ["M9", 97.860, 165.484], ["M9", 107.860, 154.818], ["M9", 107.860, 160.151], ["M9", 107.860, 165.484], ["M9", 147.860, 4.818], ["M9", 147.860, 10.151], ["M9", 147.860, 15.484], ["M9", 157.860, 4.818], ["M9", 157.860, 10.151], ["M9", 157.860, 15.484], ["M9", 147.860, 54.818], ["M9", 147.860, 60.151], ["M9", 147.860, 65.484], ["M9", 157.860, 54.818], ["M9", 157.860, 60.151], ["M9", 157.860, 65.484], ["M9", 147.860, 104.818], ["M9", 147.860, 110.151], ["M9", 147.860, 115.484], ["M9", 157.860, 104.818], ["M9", 157.860, 110.151], ["M9", 157.860, 115.484], ["M9", 147.860, 154.818], ["M9", 147.860, 160.151], ["M9", 147.860, 165.484], ["M9", 157.860, 154.818], ["M9", 157.860, 160.151], ["M9", 157.860, 165.484], ["M9", 197.860, 4.818], ["M9", 197.860, 10.151], ["M9", 197.860, 15.484], ["M9", 207.860, 4.818], ["M9", 207.860, 10.151], ["M9", 207.860, 15.484], ["M9", 197.860, 54.818], ["M9", 197.860, 60.151], ["M9", 197.860, 65.484], ["M9", 207.860, 54.818], ["M9", 207.860, 60.151], ["M9", 207.860, 65.484], ["M9", 197.860, 104.818], ["M9", 197.860, 110.151], ["M9", 197.860, 115.484], ["M9", 207.860, 104.818], ["M9", 207.860, 110.151], ["M9", 207.860, 115.484], ["M9", 197.860, 154.818], ["M9", 197.860, 160.151], ["M9", 197.860, 165.484], ["M9", 207.860, 154.818], ["M9", 207.860, 160.151], ["M9", 207.860, 165.484], ["M9", 247.860, 4.818], ["M9", 247.860, 10.151], ["M9", 247.860, 15.484], ["M9", 257.860, 4.818], ["M9", 257.860, 10.151], ["M9", 257.860, 15.484], ["M9", 247.860, 54.818], ["M9", 247.860, 60.151], ["M9", 247.860, 65.484], ["M9", 257.860, 54.818], ["M9", 257.860, 60.151], ["M9", 257.860, 65.484], ["M9", 247.860, 104.818], ["M9", 247.860, 110.151], ["M9", 247.860, 115.484], ["M9", 257.860, 104.818], ["M9", 257.860, 110.151], ["M9", 257.860, 115.484], ["M9", 247.860, 154.818], ["M9", 247.860, 160.151], ["M9", 247.860, 165.484], ["M9", 257.860, 154.818], ["M9", 257.860, 160.151], ["M9", 257.860, 165.484]]
sources.VSS = [["M9", 24.660, 29.818], ["M9", 24.660, 35.151], ["M9", 24.660, 40.484], ["M9", 34.660, 29.818], ["M9", 34.660, 35.151], ["M9", 34.660, 40.484], ["M9", 24.660, 79.818], ["M9", 24.660, 85.151], ["M9", 24.660, 90.484], ["M9", 34.660, 79.818], ["M9", 34.660, 85.151], ["M9", 34.660, 90.484], ["M9", 24.660, 129.818], ["M9", 24.660, 135.151], ["M9", 24.660, 140.484], ["M9", 34.660, 129.818], ["M9", 34.660, 135.151], ["M9", 34.660, 140.484], ["M9", 24.660, 179.818], ["M9", 24.660, 185.151], ["M9", 24.660, 190.484], ["M9", 34.660, 179.818], ["M9", 34.660, 185.151], ["M9", 34.660, 190.484], ["M9", 74.660, 29.818], ["M9", 74.660, 35.151], ["M9", 74.660, 40.484], ["M9", 84.660, 29.818], ["M9", 84.660, 35.151], ["M9", 84.660, 40.484], ["M9", 74.660, 79.818], ["M9", 74.660, 85.151], ["M9", 74.660, 90.484], ["M9", 84.660, 79.818], ["M9", 84.660, 85.151], ["M9", 84.660, 90.484], ["M9", 74.660, 129.818], ["M9", 74.660, 135.151], ["M9", 74.660, 140.484], ["M9", 84.660, 129.818], ["M9", 84.660, 135.151], ["M9", 84.660, 140.484], ["M9", 74.660, 179.818], ["M9", 74.660, 185.151], ["M9", 74.660, 190.484], ["M9", 84.660, 179.818], ["M9", 84.660, 185.151], ["M9", 84.660, 190.484], ["M9", 124.660, 29.818], ["M9", 124.660, 35.151], ["M9", 124.660, 40.484], ["M9", 134.660, 29.818], ["M9", 134.660, 35.151], ["M9", 134.660, 40.484], ["M9", 124.660, 79.818], ["M9", 124.660, 85.151], ["M9", 124.660, 90.484], ["M9", 134.660, 79.818], ["M9", 134.660, 85.151], ["M9", 134.660, 90.484], ["M9", 124.660, 129.818], ["M9", 124.660, 135.151], ["M9", 124.660, 140.484], ["M9", 134.660, 129.818], ["M9", 134.660, 135.151], ["M9", 134.660, 140.484], ["M9", 124.660, 179.818], ["M9", 124.660, 185.151], ["M9", 124.660, 190.484], ["M9", 134.660, 179.818], ["M9", 134.660, 185.151], ["M9", 134.660, 190.484], ["M9", 174.660, 29.818], ["M9", 174.660, 35.151], ["M9", 174.660, 40.484], ["M9", 184.660, 29.818], ["M9", 184.660, 35.151], ["M9", 184.660, 40.484], ["M9", 174.660, 79.818], ["M9", 174.660, 85.151], ["M9", 174.660, 90.484], ["M9", 184.660, 79.818], ["M9", 184.660, 85.151], ["M9", 184.660, 90.484], ["M9", 174.660, 129.818], ["M9", 174.660, 135.151], ["M9", 174.660, 140.484], ["M9", 184.660, 129.818], ["M9", 184.660, 135.151], ["M9", 184.660, 140.484], ["M9", 174.660, 179.818], ["M9", 174.660, 185.151], ["M9", 174.660, 190.484], ["M9", 184.660, 179.818], ["M9", 184.660, 185.151], ["M9", 184.660, 190.484], ["M9", 224.660, 29.818], ["M9", 224.660, 35.151], ["M9", 224.660, 40.484], ["M9", 234.660, 29.818], ["M9", 234.660, 35.151], ["M9", 234.660, 40.484], ["M9", 224.660, 79.818], ["M9", 224.660, 85.151], ["M9", 224.660, 90.484], ["M9", 234.660, 79.818], ["M9", 234.660, 85.151], ["M9", 234.660, 90.484], ["M9", 224.660, 129.818], ["M9", 224.660, 135.151], ["M9", 224.660, 140.484], ["M9", 234.660, 129.818], ["M9", 234.660, 135.151], ["M9", 234.660, 140.484], ["M9", 224.660, 179.818], ["M9", 224.660, 185.151], ["M9", 224.660, 190.484], ["M9", 234.660, 179.818], ["M9", 234.660, 185.151], ["M9", 234.660, 190.484]]

# Faults that the locked testbench must catch, each planted in the grade's copy
[[fault]]
name = "fast_write_back_early"
patch = "tests/cases/faults/fast_write_back_early.patch"
fails = "bench"

[[fault]]
name = "fast_side_register_bypassed"
patch = "tests/cases/faults/fast_side_register_bypassed.patch"
fails = "bench"

[[fault]]
name = "fast_twiddle_not_halved"
patch = "tests/cases/faults/fast_twiddle_not_halved.patch"
fails = "bench"

[[fault]]
name = "fast_copy_to_fabric_ignored"
patch = "tests/cases/faults/fast_copy_to_fabric_ignored.patch"
fails = "bench"

[[fault]]
name = "fast_copy_to_fabric_at_drain"
patch = "tests/cases/faults/fast_copy_to_fabric_at_drain.patch"
fails = "bench"

[[fault]]
name = "fast_copy_to_fabric_one_close"
patch = "tests/cases/faults/fast_copy_to_fabric_one_close.patch"
fails = "bench"

[[fault]]
name = "fast_copy_to_fabric_earlier_pass"
patch = "tests/cases/faults/fast_copy_to_fabric_earlier_pass.patch"
fails = "bench"

[[fault]]
name = "fast_copy_error_clear_dropped"
patch = "tests/cases/faults/fast_copy_error_clear_dropped.patch"
fails = "bench"

[[fault]]
name = "fast_copy_error_clear_at_input"
patch = "tests/cases/faults/fast_copy_error_clear_at_input.patch"
fails = "bench"

[[fault]]
name = "fast_copy_error_clear_closes_buffer"
patch = "tests/cases/faults/fast_copy_error_clear_closes_buffer.patch"
fails = "bench"

[[fault]]
name = "fast_copy_error_clear_inside_group"
patch = "tests/cases/faults/fast_copy_error_clear_inside_group.patch"
fails = "bench"
