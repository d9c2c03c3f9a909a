#!/usr/bin/env python3
# IR drop of the whole block against its share of the chip's budget

import json
import os
import sys

SHARE_PCT = 1.0


def fail(message):
    print(f"ir share: FAIL, {message}")
    sys.exit(1)


# Read each level's worst rail from its sign-off report
total = 0.0
print(f"{'level':<12} {'report':<44} {'drop (%)':>9}")
levels = ((os.environ.get("BAND_LEVEL", "feq_band"), os.environ.get("BAND_DIR", "")),
          (os.environ.get("TOP_LEVEL", "kowmung_feq"), os.environ.get("TOP_DIR", "")))
for level, folder in levels:
    report = os.path.join(folder, "report.json")
    if not folder or not os.path.isfile(report):
        fail(f"no sign-off report for {level} ({report})")
    try:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
        drop = float(figures["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no IR drop figure in {report} ({error})")
    print(f"{level:<12} {report:<44} {drop:>9.3f}")
    total += drop

# Add the levels, since a partition's drop comes on top of the top's
print(f"ir share: block {total:.3f} % of the rail, share {SHARE_PCT} %")
if total > SHARE_PCT:
    fail(f"the block drops {total:.3f} %, over its share of {SHARE_PCT} %")
print("ir share: PASS")
