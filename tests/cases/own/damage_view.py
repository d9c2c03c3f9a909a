"""Copy the hand-off views with one view damaged"""

import os
import re
import sys

views, copy, kind = sys.argv[1:4]
band = os.environ.get("BAND_LEVEL", "feq_band")
top = os.environ.get("TOP_LEVEL", "kowmung_feq")

# Link every view into the copy, so that only the damaged one is a file of its own
for level in (band, top):
    os.makedirs(f"{copy}/{level}", exist_ok=True)
    for name in os.listdir(f"{views}/{level}"):
        link = f"{copy}/{level}/{name}"
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(f"{views}/{level}/{name}"), link)


def replace(path, text):
    os.remove(path)
    open(path, "w").write(text)


if kind == "spef":
    # Drop the first net with a cell input on it from the partition's slow parasitics
    path = f"{copy}/{band}/{band}_slow.spef"
    text = open(path).read()
    for net in re.finditer(r"\*D_NET (\S+) [^\n]*\n(.*?)\*END\n\n?", text, re.S):
        if re.search(r"^\*I \S+ I", net.group(2), re.M):
            replace(path, text[:net.start()] + text[net.end():])
            print(f"dropped net {net.group(1)} from {path}")
            break
    else:
        sys.exit(f"no net with a cell input in {path}")
elif kind == "setup":
    # Add 0.1 ns to the setup check of tone_data[0] in the top's slow timing model
    path = f"{copy}/{top}/{top}_slow.lib"
    text = open(path).read()
    pin = text.find('pin("tone_data[0]")')
    check = text.find("timing_type : setup_rising;", pin)
    end = text.find("\n      }\n", check)
    if min(pin, check, end) < 0:
        sys.exit(f"no setup check of tone_data[0] in {path}")
    later = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + 0.1:.5f}", text[check:end])
    replace(path, text[:check] + later + text[end:])
    print(f"moved the setup check of tone_data[0] in {path} by 0.1 ns")
elif kind == "reset":
    # Put the reset bound that ignores clock latency back into the top's constraints of func at slow
    path = f"{copy}/{top}/{top}_func_slow.sdc"
    text = open(path).read()
    pattern = re.compile(r"# Converted from: (set_max_delay [^\n]*?\{rst_n\}[^\n]*?), against [^\n]*\n"
                         r"set_max_delay -from \[get_ports \{rst_n\}\][^\n]*\n")
    bounds = list(pattern.finditer(text))
    if not bounds:
        sys.exit(f"no converted bound of rst_n in {path}")
    for bound in reversed(bounds[1:]):
        text = text[:bound.start()] + text[bound.end():]
    original = bounds[0].group(1)
    replace(path, text[:bounds[0].start()] + original + "\n" + text[bounds[0].end():])
    print(f"put '{original}' back in {path} for {len(bounds)} bounds against the clock pins")
elif kind == "exceptions":
    # Take the partition's exceptions of func off the top's views
    path = f"{copy}/{top}/{top}_func_partitions.sdc"
    if not os.path.lexists(path):
        sys.exit(f"no partition exceptions {path}")
    os.remove(path)
    print(f"took {path} off the views")
else:
    sys.exit(f"unknown damage {kind}: spef, setup, reset or exceptions")
