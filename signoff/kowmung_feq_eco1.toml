# Kowmung-FEQ top level, release 1.1 ECO: sign-off configuration

include = ["signoff/kowmung_feq.limits.toml", "signoff/kowmung_feq.common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/kowmung_feq_eco1/synth.v"
def = "build/kowmung_feq_eco1/final.def"
gds = "build/kowmung_feq_eco1/final.gds"

# The partition is that of release 1.0, judged again around the patched top and bench
[[macro]]
name = "feq_band"
lef = "build/feq_band/views/feq_band.lef"
gds = "build/feq_band/final.gds"
lib = { slow = "build/feq_band/views/feq_band_slow.lib", typical = "build/feq_band/views/feq_band_typ.lib", fast = "build/feq_band/views/feq_band_fast.lib" }
report = "build/signoff/feq_band_eco1/report.json"

[frozen]
start = "build/kowmung_feq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_hub.report_step[0]$_DFFE_PP0P_",
  "u_hub.report_step[1]$_DFFE_PP0P_",
  "_2167_",
  "_2168_",
  "_2174_",
  "_2175_",
  "_2177_",
  "_2183_",
  "_2185_",
  "_2186_",
  "_2187_",
  "_2188_",
  "_2191_",
  "_2192_",
  "_2443_",
  "_2444_",
  "_2445_",
  "_2446_",
  "_2447_",
  "_2448_",
  "_2449_",
  "_2450_",
  "_2451_",
  "_2452_",
  "_2453_",
  "_2455_",
  "_2458_",
  "_2459_",
  "_2460_",
  "_2461_",
  "_2462_",
  "_2463_",
  "_2464_",
  "_2465_",
  "_2466_",
  "_2467_",
  "_2468_",
  "_2469_",
  "_2470_",
  "_2471_",
  "_2475_",
  "_2476_",
  "_2477_",
  "_2478_",
  "_2479_",
  "_2480_",
  "_2482_",
  "_2483_",
  "_2484_",
  "_2485_",
  "_2486_",
  "_2487_",
  "_2488_",
  "_2489_",
  "_2490_",
  "_2491_",
  "_2492_",
  "_2493_",
  "_2494_",
  "_2495_",
  "_2496_",
  "_2497_",
  "_2499_",
  "_2500_",
  "_2501_",
  "_2502_",
  "_2503_",
  "_2506_",
  "_2507_",
  "_2508_",
  "_2509_",
  "_2510_",
  "_2511_",
  "_2512_",
  "_2513_",
  "_2514_",
  "_2515_",
  "_2516_",
  "_3338_",
  "_3339_",
  "_3340_",
  "_3341_",
  "_3342_",
  "_3344_",
  "_3345_",
  "_3346_",
  "_3347_",
  "_3348_",
  "_3354_",
  "_3355_",
  "_3358_",
  "_3363_",
  "_3364_",
  "_3365_",
  "_3370_",
  "_3371_",
  "_3383_",
  "_3384_",
  "rebuffer830",
  "rebuffer831",
]
reason = "the report step's two flops are new, and so join the clock tree; the gates of the changed cones are replaced by the patch"

# The record of the ECO gives the estimate of cells added
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 280
