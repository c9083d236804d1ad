"""Write the frozen table's exceptions of a change from its cell list"""

import re
import sys

cells_path, config_path = sys.argv[1:3]
begin = "# Exceptions, written by flow/frozen_except.py from the change's cell list\n"
end = "# End of the exceptions\n"

# Sort the change's cells by reason
added_registers, added_clock, removed = [], [], []
for line in open(cells_path):
    kind, name = line.split()
    name = name.replace("\\", "")
    if kind == "removed" and not name.startswith("FILLER_"):
        removed.append(name)
    elif kind == "added" and "$_" in name:
        added_registers.append(name)
    elif kind == "added" and name.startswith("clkbuf_"):
        added_clock.append(name)
print(f"frozen_except: {len(added_registers)} registers and {len(added_clock)} clock buffers added, {len(removed)} gates removed")
if not added_registers or not removed:
    raise SystemExit(f"frozen_except: {cells_path} lists no added register or removed gate")


def names(items):
    return "".join(f'    "{item}",\n' for item in items)


block = (begin
         + "# The new registers join the clock tree as sinks, and a copy of a full leaf buffer clocks those it can't take.\n"
         + "# The gates removed drove only the changed registers' old data inputs. Fillers are not judged.\n"
         + "except = [\n" + names(added_registers) + names(added_clock) + names(removed) + "]\n"
         + end)
text = open(config_path).read()
if begin in text:
    text = re.sub(re.escape(begin) + ".*?" + re.escape(end), lambda m: block, text, flags=re.S)
else:
    text = text.rstrip("\n") + "\n" + block
open(config_path, "w").write(text)
print(f"frozen_except: wrote {config_path}")
