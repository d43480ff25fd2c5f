#!/usr/bin/env python3
# Usage: name_memory_words.py CANONICAL.rtlil MEM.json NETLIST.v
import json
import re
import sys


def fail(message):
    print(f"name_memory_words: {message}", file=sys.stderr)
    sys.exit(1)


def canonical_shapes(path):
    """Leaf name -> set of (width, size) of every memory in the RTLIL."""
    shapes = {}
    pattern = re.compile(r"^\s*memory\s+(.*?)\\(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            fields = match.group(1).split()
            values = dict(zip(fields[0::2], fields[1::2]))
            if "width" not in values or "size" not in values:
                fail(f"unparsed memory line: {line.strip()}")
            leaf = match.group(2).split(".")[-1]
            shapes.setdefault(leaf, set()).add((int(values["width"]), int(values["size"])))
    return shapes


def joined_memories(path, shapes):
    """Flat memory name -> word width in the RTL, for joined memories."""
    joined = {}
    with open(path) as handle:
        design = json.load(handle)
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            if not cell["type"].startswith("$mem"):
                continue
            parameters = cell["parameters"]
            name = parameters["MEMID"].lstrip("\\")
            width = int(parameters["WIDTH"], 2)
            size = int(parameters["SIZE"], 2)
            leaf = name.split(".")[-1]
            if leaf not in shapes:
                fail(f"memory {name} has no array of that name in the RTL")
            if (width, size) in shapes[leaf]:
                continue
            fits = {(w, s) for (w, s) in shapes[leaf] if w * s == width * size and s > size}
            if len(fits) != 1:
                fail(f"memory {name} ({size} x {width}) matches {len(fits)} array shapes: {sorted(shapes[leaf])}")
            joined[name] = next(iter(fits))[0]
    return joined


def main():
    if len(sys.argv) != 4:
        fail("usage: name_memory_words.py CANONICAL.rtlil MEM.json NETLIST.v")
    rtlil, memories, netlist = sys.argv[1:]
    shapes = canonical_shapes(rtlil)
    joined = joined_memories(memories, shapes)
    with open(netlist) as handle:
        text = handle.read()
    total = 0
    # Yosys joins the two words of a two-word array into one word of twice
    # the width, so element 1, bit 3 of 8-bit words comes out as [0][11].
    # The comparison with the RTL matches registers by their RTL names.
    for name, word in sorted(joined.items()):
        pattern = re.compile(r"\\" + re.escape(name) + r"\[0\]\[(\d+)\](\$\S*)")

        def rename(match):
            bit = int(match.group(1))
            return f"\\{name}[{bit // word}][{bit % word}]{match.group(2)}"

        text, count = pattern.subn(rename, text)
        if not count:
            fail(f"no register of the joined memory {name} in {netlist}")
        print(f"name_memory_words: {name}: {count} registers named by words of {word} bits")
        total += count
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"name_memory_words: {len(joined)} joined memories, {total} registers renamed")


if __name__ == "__main__":
    main()
