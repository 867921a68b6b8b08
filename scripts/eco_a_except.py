#!/usr/bin/env python3
"""Writes ECO A's frozen except list into its sign-off configuration: the tie cells that the base's final
DEF holds and ECO A's does not."""
import re
import sys


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    return dict(re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M))


base, eco, config = sys.argv[1:4]
before = components(base)
after = components(eco)
removed = sorted(set(before) - set(after))
if not removed or any(not before[name].startswith("TIELO") for name in removed):
    sys.exit("eco_a_except: the removed cells are not all tie-low cells: %s" % removed[:5])
names = [name.replace("\\", "").replace("/", ".") for name in removed]
text = open(config).read()
start = text.index("except = [\n")
end = text.index("]\n", start)
text = text[:start] + "except = [\n" + "".join('  "%s",\n' % name for name in names) + text[end:]
text = re.sub(r"The \d+ tie-low cells", "The %d tie-low cells" % len(names), text)
text = re.sub(r"the \d+ tie-low cells", "the %d tie-low cells" % len(names), text)
open(config, "w").write(text)
print("eco_a_except: %d tie-low cells in %s" % (len(names), config))
