import collections
import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

odb_file = os.environ["ODB_FILE"]
picture_dir = os.environ["PICTURE_DIR"]
run_name = os.environ.get("RUN_NAME", os.path.basename(odb_file))


# OpenROAD prints a traceback for SystemExit, so leave through os._exit.
def fail(message):
    print(f"layout_pictures: {message}", file=sys.stderr, flush=True)
    os._exit(1)


# READ DATABASE
if not os.path.isfile(odb_file):
    fail(f"no database {odb_file}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{odb_file} holds no design")
block = chip.getBlock()
dbu = 1.0 / block.getDbUnitsPerMicron()

die = block.getDieArea()
core = block.getCoreArea()
die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
core_box = kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax())
if die_box.width() == 0 or die_box.height() == 0:
    fail(f"{odb_file} has no die area")


def plain_name(inst):
    return inst.getName().replace("\\", "")


def box_of(inst):
    bbox = inst.getBBox()
    return kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return kdb.Point(x, y)
    return box_of(iterm.getInst()).center()


# MEMORIES
memory_pattern = re.compile(r"g_lane\[(\d+)\]\..*\bu_(set_[ab]_(?:even|odd)|log)\.")
memories = []
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeregfile_128x64":
        continue
    match = memory_pattern.match(plain_name(inst))
    if match:
        memories.append((inst, [match.group(2), f"lane {match.group(1)}"]))
    else:
        memories.append((inst, [plain_name(inst)]))
if not memories:
    fail("no fakeregfile_128x64 in the database")
print(f"memories: {len(memories)}")

# CLOCK TREE
# The tree is traced from each clock port through buffers, inverters and
# clock gates. A pin of type CLOCK on a flop or macro ends a branch.
clock_ports = ["clk_core", "clk_cfg"]
gate_domains = [
    (re.compile(r"g_lane\[0\]\."), "lane 0 gates"),
    (re.compile(r"g_lane\[1\]\."), "lane 1 gates"),
    (re.compile(r"u_pool_file\."), "pool file gates"),
    (re.compile(r"u_config\."), "configuration gate"),
]
tree_cells = {}    # instance name -> (instance, domain, level)
gate_names = set()
clock_nets = set()
clock_edges = []   # (domain, driver point, load point, load is a tree cell)
flop_sinks = []    # (domain, point)
memory_sinks = []  # (domain, point)

for port in clock_ports:
    net = block.findNet(port)
    if net is None:
        fail(f"no clock net {port}")
    bterms = list(net.getBTerms())
    source = None
    if bterms:
        pin_box = bterms[0].getBBox()
        source = kdb.Point(pin_box.xCenter(), pin_box.yCenter())
    pending = [(net, source, port, 0)]
    while pending:
        net, driver_point, domain, level = pending.pop()
        if net.getName() in clock_nets:
            continue
        clock_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            point = pin_point(iterm)
            if master.getType() == "BLOCK":
                memory_sinks.append((domain, point))
                clock_edges.append((domain, driver_point, point, False))
                continue
            is_gate = master.getName().startswith("ICG")
            if iterm.getSigType() == "CLOCK" and not is_gate:
                flop_sinks.append((domain, point))
                clock_edges.append((domain, driver_point, point, False))
                continue
            load_domain = domain
            if is_gate:
                gate_names.add(plain_name(inst))
                for pattern, gate_domain in gate_domains:
                    if pattern.match(plain_name(inst)):
                        load_domain = gate_domain
            tree_cells[plain_name(inst)] = (inst, load_domain, level + 1)
            clock_edges.append((domain, driver_point, point, True))
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append((output.getNet(), pin_point(output), load_domain, level + 1))

if not tree_cells:
    fail("no clock-tree cell between the clock ports and their sinks")
depth = max(level for _, _, level in tree_cells.values())
print(f"clock tree: {len(tree_cells)} cells ({len(gate_names)} gates), depth {depth}, "
      f"{len(flop_sinks)} flop clock pins, {len(memory_sinks)} memory clock pins")

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers to the SI pins
# and on from each flop's QN, to its scan_out port.
def scan_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                found.append(inst)
            elif re.match(r"(BUF|HB|INV)", master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


chains = []
for number in range(8):
    bterm = block.findBTerm(f"scan_in[{number}]")
    if bterm is None or bterm.getNet() is None:
        fail(f"scan_in[{number}] is missing or unconnected")
    flops = []
    loads = scan_loads(bterm.getNet())
    while len(loads) == 1 and not isinstance(loads[0], str):
        flops.append(loads[0])
        if len(flops) > 10000:
            fail(f"chain {number} does not end")
        loads = scan_loads(loads[0].findITerm("QN").getNet())
    if loads != [f"scan_out[{number}]"]:
        fail(f"chain {number} ends at {loads} after {len(flops)} flops, not at scan_out[{number}]")
    chains.append(flops)
print(f"scan chains: {', '.join(str(len(flops)) for flops in chains)} flops")

# UNITS OF THE LOGIC
# Only flops, clock gates and macros keep their RTL path after synthesis.
# Every other cell takes the unit that most of its nearest named neighbours
# belong to, found breadth first over the signal nets. Nets of high fanout
# and the scan pins are skipped, because they join unrelated units.
unit_rules = [
    (re.compile(r"g_lane\[\d+\]\.u_scan\."), "scan engine"),
    (re.compile(r"g_lane\[\d+\]\.u_replay\."), "replay and delta log"),
    (re.compile(r"g_lane\[0\]\."), "lane 0"),
    (re.compile(r"g_lane\[1\]\."), "lane 1"),
    (re.compile(r"u_pool_file\."), "pool file"),
    (re.compile(r"u_config\.staging"), "staging profile"),
    (re.compile(r"u_(sequencer|config|cfg_port|core_reset|cfg_reset)\."), "sequencer and register port"),
]
repair_buffer = re.compile(r"(hold|place|rebuffer|wire|clone|split|load_slew|input|output|scan_in_buffer_|scan_out_buffer_)\d+$")
left_out = re.compile(r"(FILLER|DECAP|TAPCELL)")
skipped_pins = {"SI", "SE"}
fanout_limit = 32

unit_of = {}
group_of = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = plain_name(inst)
    if master.getType() not in ("CORE", "BLOCK", "CORE_TIEHIGH", "CORE_TIELOW") or left_out.match(master.getName()):
        continue
    if name in tree_cells:
        group_of[name] = "clock tree"
    elif name.startswith("spare_"):
        group_of[name] = "spare cells and ties"
    elif repair_buffer.match(name):
        group_of[name] = "repair, hold and port buffers"
    for pattern, unit in unit_rules:
        if pattern.match(name):
            unit_of[name] = unit
            break
    if master.getType() != "BLOCK":
        cells.append(inst)
if not cells:
    fail("no standard cell in the database")

nets_of = {}
insts_on = {}
for inst in cells + [inst for inst, _ in memories]:
    name = plain_name(inst)
    if name in tree_cells:
        continue
    nets_of[name] = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or net.getName() in clock_nets:
            continue
        if iterm.getMTerm().getName() in skipped_pins:
            continue
        nets_of[name].append(net.getName())
        insts_on.setdefault(net.getName(), []).append(name)
crowded = {net for net, names in insts_on.items() if len(names) > fanout_limit}

frontier = [name for name in nets_of if name in unit_of]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for net in nets_of[name]:
            if net in crowded:
                continue
            for neighbour in insts_on[net]:
                if neighbour not in unit_of:
                    votes[neighbour][unit_of[name]] += 1
    for name, counter in votes.items():
        unit_of[name] = counter.most_common(1)[0][0]
    frontier = list(votes)

untraced = 0
group_cells = collections.defaultdict(list)
for inst in cells:
    name = plain_name(inst)
    group = group_of.get(name) or unit_of.get(name, "not traced")
    if group == "not traced":
        untraced += 1
    group_cells[group].append(box_of(inst))
for group, boxes in sorted(group_cells.items(), key=lambda item: -len(item[1])):
    print(f"  {group}: {len(boxes)} cells")
if untraced:
    print(f"  {untraced} cells reach no named cell")


# DRAWING
def um(value):
    return int(round(value / dbu))


text_generator = kdb.TextGenerator.default_generator()


def text_region(text, height, x, y, vertical=False):
    region = text_generator.text(text, dbu, height / 0.7)
    if vertical:
        region.transform(kdb.Trans(kdb.Trans.R90, x, y))
    else:
        region.transform(kdb.Trans(x, y))
    return region


class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    # A layer made earlier is drawn over those made after it.
    def layer(self, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, width, hollow))
        return self.top.shapes(index)

    def save(self, path, box, width_px):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        cell_view = view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, width, hollow in reversed(self.styles):
            node = klay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@{cell_view + 1}"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height_px = int(round(width_px * box.height() / box.width()))
        view.save_image_with_options(path, width_px, height_px, 0, 2, 0,
                                     kdb.DBox(box.left * dbu, box.bottom * dbu,
                                              box.right * dbu, box.top * dbu), False)


def legend(entries, columns, text_layer):
    column_width = (die_box.width() - um(4)) // columns
    for number, (shapes, label, swatch) in enumerate(entries):
        x = die_box.left + um(2) + (number % columns) * column_width
        y = die_box.bottom - um(1) - (number // columns + 1) * um(5)
        centre = kdb.Point(x + um(1.5), y + um(1.3))
        shapes.insert(kdb.Box(centre, centre).enlarged(um(swatch)))
        text_layer.insert(text_region(label, 2.4, x + um(4.5), y + um(0.2)))
    return die_box.bottom - um(1) - ((len(entries) + columns - 1) // columns) * um(5)


def frame_of(bottom):
    return kdb.Box(die_box.left - um(3), bottom - um(3), die_box.right + um(3), die_box.top + um(7))


def title(text_layer, words):
    text_layer.insert(text_region(words, 3.0, die_box.left, die_box.top + um(2)))


os.makedirs(picture_dir, exist_ok=True)

# UNITS PICTURE
units = Picture()
text = units.layer(0x000000)
memory_outline = units.layer(0xffffff, 0x000000, 2, hollow=True)
unit_colours = [
    ("spare cells and ties", 0xffe800),
    ("clock tree", 0x000000),
    ("repair, hold and port buffers", 0xc5c5c5),
    ("lane 0", 0x1f77b4),
    ("lane 1", 0x2ca02c),
    ("pool file", 0xd62728),
    ("scan engine", 0xff9f1c),
    ("replay and delta log", 0x9467bd),
    ("staging profile", 0x17becf),
    ("sequencer and register port", 0x8c564b),
    ("not traced", 0xf7b6d2),
]
group_layers = {group: units.layer(colour, 0x000000 if group == "spare cells and ties" else colour)
                for group, colour in unit_colours}
memory_fill = units.layer(0xf4f4f4, 0xf4f4f4)
core_shapes = units.layer(0xffffff, 0xa0a0a0, hollow=True)
die_shapes = units.layer(0xffffff, 0x000000, hollow=True)

die_shapes.insert(die_box)
core_shapes.insert(core_box)
# Spare cells are drawn larger than they are, so that their groups show.
for group, boxes in group_cells.items():
    for box in boxes:
        group_layers[group].insert(box.enlarged(um(0.8)) if group == "spare cells and ties" else box)

for inst, label in memories:
    box = box_of(inst)
    memory_fill.insert(box)
    memory_outline.insert(box)
    for line, words in enumerate(label):
        x = box.center().x + um(2.6) * (len(label) / 2 - line) - um(0.4)
        text.insert(text_region(words, 2.2, x, box.bottom + um(3), vertical=True))

title(text, f"admission_bank {run_name}: standard cells by unit")
order = [group for group, _ in unit_colours[3:]] + [group for group, _ in unit_colours[:3]]
entries = [(group_layers[group], f"{group} ({len(group_cells[group]):,})", 1.3)
           for group in order if group_cells.get(group)]
entries.append((memory_outline, f"fakeregfile_128x64 ({len(memories)})", 1.3))
bottom = legend(entries, 2, text)
text.insert(text_region("Fill and tap cells and the power grid are not drawn.", 2.2,
                        die_box.left + um(2), bottom - um(4)))
units.save(os.path.join(picture_dir, "units.png"), frame_of(bottom - um(3)), 900)

# CLOCK TREE PICTURE
clock = Picture()
text = clock.layer(0x000000)
domain_colours = [
    ("clk_core", "clk_core, ungated", 0xd62728),
    ("lane 0 gates", "clk_core, lane 0 gates", 0x1f77b4),
    ("lane 1 gates", "clk_core, lane 1 gates", 0x2ca02c),
    ("pool file gates", "clk_core, pool file gates", 0xff9f1c),
    ("configuration gate", "clk_core, configuration gate", 0x9467bd),
    ("clk_cfg", "clk_cfg", 0x8c564b),
]
gate_shapes = clock.layer(0x000000)
memory_pin_shapes = clock.layer(0xffffff, 0x000000, 2)
legend_buffer = clock.layer(0x808080, 0x000000)
legend_sink = clock.layer(0x808080)
buffer_layers = {domain: clock.layer(colour, 0x000000) for domain, _, colour in domain_colours}
sink_layers = {domain: clock.layer(colour) for domain, _, colour in domain_colours}
trunk_layers = {domain: clock.layer(colour, colour, 2) for domain, _, colour in domain_colours}
branch_layers = {domain: clock.layer(colour, colour, 1) for domain, _, colour in domain_colours}
memory_fill = clock.layer(0xececec, 0xb4b4b4)
core_shapes = clock.layer(0xffffff, 0xa0a0a0, hollow=True)
die_shapes = clock.layer(0xffffff, 0x000000, hollow=True)

die_shapes.insert(die_box)
core_shapes.insert(core_box)
for inst, label in memories:
    memory_fill.insert(box_of(inst))

for domain, driver, load, to_tree_cell in clock_edges:
    if driver is None:
        continue
    layers = trunk_layers if to_tree_cell else branch_layers
    layers[domain].insert(kdb.Edge(driver, load))
for domain, point in flop_sinks:
    sink_layers[domain].insert(kdb.Box(point, point).enlarged(um(0.25)))
for domain, point in memory_sinks:
    memory_pin_shapes.insert(kdb.Box(point, point).enlarged(um(0.6)))
for name, (inst, domain, level) in tree_cells.items():
    centre = box_of(inst).center()
    if name in gate_names:
        gate_shapes.insert(kdb.Box(centre, centre).enlarged(um(1.4)))
    else:
        buffer_layers[domain].insert(kdb.Box(centre, centre).enlarged(um(0.7)))

title(text, f"admission_bank {run_name}: clock tree, {len(tree_cells)} cells in up to {depth} levels")
domains = {edge[0] for edge in clock_edges}
entries = [(trunk_layers[domain], label, 1.3) for domain, label, _ in domain_colours if domain in domains]
entries += [
    (gate_shapes, f"clock gate ({len(gate_names)})", 1.3),
    (legend_buffer, f"clock buffer ({len(tree_cells) - len(gate_names)})", 0.7),
    (memory_pin_shapes, f"memory clock pin ({len(memory_sinks)})", 0.6),
    (legend_sink, f"flop clock pin ({len(flop_sinks):,})", 0.3),
]
bottom = legend(entries, 2, text)
text.insert(text_region("Thick lines join a driver to clock cells, thin lines to clock pins.", 2.2,
                        die_box.left + um(2), bottom - um(4)))
clock.save(os.path.join(picture_dir, "clock_tree.png"), frame_of(bottom - um(3)), 900)

# SCAN CHAIN PICTURE
scan = Picture()
text = scan.layer(0x000000)
chain_colours = [0x1f77b4, 0xd62728, 0x2ca02c, 0xff9f1c, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2]
chain_layers = [scan.layer(colour, colour, 1) for colour in chain_colours]
memory_fill = scan.layer(0xececec, 0xb4b4b4)
core_shapes = scan.layer(0xffffff, 0xa0a0a0, hollow=True)
die_shapes = scan.layer(0xffffff, 0x000000, hollow=True)

die_shapes.insert(die_box)
core_shapes.insert(core_box)
for inst, label in memories:
    memory_fill.insert(box_of(inst))
links = 0
for number, flops in enumerate(chains):
    points = [box_of(inst).center() for inst in flops]
    for start, end in zip(points, points[1:]):
        chain_layers[number].insert(kdb.Edge(start, end))
        links += 1
    for point in points:
        chain_layers[number].insert(kdb.Box(point, point).enlarged(um(0.2)))

title(text, f"admission_bank {run_name}: scan chains, {sum(len(flops) for flops in chains):,} flops")
entries = [(chain_layers[number], f"chain {number} ({len(flops):,} flops, "
            f"{'clk_cfg' if number == 7 else 'clk_core'})", 1.3) for number, flops in enumerate(chains)]
bottom = legend(entries, 2, text)
text.insert(text_region("Each line joins a flop to the next one in its chain.", 2.2,
                        die_box.left + um(2), bottom - um(4)))
scan.save(os.path.join(picture_dir, "scan_chains.png"), frame_of(bottom - um(3)), 900)

print(f"pictures written to {picture_dir}")
