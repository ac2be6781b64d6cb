import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Zero-delay flops behind a deeper clock tree branch would sample their
# neighbour's new value, so every flop and latch output gets 100 ps.
text, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", r"\1buf #0.1 (\2,", text, flags=re.M)
if count < 10:
    sys.exit(f"delay_flops: only {count} flop outputs found, the model file has changed")
open(target, "w").write(text)
