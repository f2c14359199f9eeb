[[macro]]
name = "fakeram_256x64"

# lane budgets: data ports are registered on both sides, and the global
# hold leaves the lane 55% of the period less setup uncertainty
[[timing.port]]
name = ["dist_*", "rst"]
input_pct = [0, 50]

[[timing.port]]
name = ["sum_*"]
output_pct = [0, 50]

[[timing.port]]
name = ["hold"]
input_pct = [0, 43.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["dist_flush"]
reason = "the ingress marks its flush beats, but the lane's writer skips the first C/2 - 1 outputs of each vector by count, so the mark is not needed inside the lane"
