# Hold buffers of a layout by endpoint class:
#   openroad -no_init -no_splash -exit -python tests/metrics/hold_buffers.py DEF LEVEL [MAX_PERCENT] [LEF...]
# A hold buffer is an instance that hold repair inserted (named hold*). Its
# input is traced back through logic to the startpoints of its paths (ports,
# registers, a hardened block's outputs), and its output on to their
# endpoints, and it is counted in the first class that matches:
#   register files   an endpoint is a register-file macro pin
#   staging SRAMs    an endpoint is a staging SRAM pin
#   block inputs     an endpoint is a hardened block's input pin (the lanes, at the top)
#   output ports     an endpoint is an output port
#   scan inputs      every endpoint is a scan flop's scan input
#   input ports      a startpoint is an input port of the level
#   block outputs    a startpoint is a hardened block's output pin
#   register to register, everything else
# A second table groups them by the path they repair: the level's inputs,
# paths into and out of a hardened block's pins, register files, register to
# register and the scan links, and the rest (SRAMs, output ports).
# Placed cells are all instances but taps, fill, decap and macros. With
# MAX_PERCENT, the check fails where hold buffers exceed that share.
import os
import sys
from collections import Counter

from openroad import Design, Tech

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLASSES = ("register files", "staging SRAMs", "block inputs", "output ports", "scan inputs", "input ports",
           "block outputs", "register to register")
PATHS = ("inputs", "to block pins", "from block pins", "register files", "register to register", "scan links",
         "rest")


def fail(message):
    print(f"HOLD BUFFERS FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: hold_buffers.py DEF LEVEL [MAX_PERCENT] [LEF...]")
db_file, level = sys.argv[1], sys.argv[2]
limit = float(sys.argv[3]) if len(sys.argv) > 3 and sys.argv[3] != "-" else None
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x128.lef")] + sys.argv[4:]
for path in lefs + [db_file]:
    if not os.path.isfile(path):
        fail(f"{path} not found")

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(db_file)
block = design.getBlock()
if block is None or not block.getInsts():
    fail(f"{db_file} holds no instances")

# Hardened blocks
# A block LEF given on the command line must place a block in the design, or
# the paths through its pins would be counted as register paths.
blocks = sorted(inst.getName() for inst in block.getInsts()
                if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("fakeregfile", "fakeram")))
if len(sys.argv) > 4 and not blocks:
    fail(f"{db_file} places no block of {' '.join(sys.argv[4:])}")


def is_hold(inst):
    return inst.getName().startswith("hold")


SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


def kind_of(inst):
    """Class of a cell that ends a timing path, or None for logic."""
    master = inst.getMaster()
    name = master.getName()
    if name.startswith("fakeregfile"):
        return "register files"
    if name.startswith("fakeram"):
        return "staging SRAMs"
    if master.isBlock():
        return "block"
    if name.startswith(SEQUENTIAL):
        return "register"
    return None


def buffer_pins(inst):
    """Input and output terminal of a one-input buffer."""
    inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) is not a one-input buffer")
    return inputs[0], outputs[0]


DEPTH = 40


def startpoints(net):
    """Kinds of the timing startpoints that reach a net through logic."""
    found = set()
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, depth = todo.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add("input ports")
                ports[bterm.getName().split("[")[0]] += 1
        for iterm in current.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            kind = kind_of(inst)
            if kind == "block":
                found.add("block outputs")
            elif kind in ("register files", "staging SRAMs"):
                found.add(kind)
            elif kind is not None:
                found.add("registers")
            elif depth >= DEPTH:
                found.add("deep logic")
            else:
                for pin in inst.getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None:
                        todo.append((pin.getNet(), depth + 1))
    return found


def endpoints(net):
    """Kinds of the timing endpoints that a net reaches through logic."""
    found = set()
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, depth = todo.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.add("output ports")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = kind_of(inst)
            if kind == "block":
                found.add("block inputs")
            elif kind == "register" and iterm.getMTerm().getName() == "SI":
                found.add("scan input")
            elif kind is not None:
                found.add(kind)
            elif depth >= DEPTH:
                found.add("deep logic")
            else:
                for pin in inst.getITerms():
                    if pin.isOutputSignal() and pin.getNet() is not None:
                        todo.append((pin.getNet(), depth + 1))
    return found


def path_of(starts, ends):
    """Group of the path that a buffer repairs, from its start and end kinds."""
    if "block inputs" in ends:
        return "to block pins"
    if "block outputs" in starts:
        return "from block pins"
    if "input ports" in starts:
        return "inputs"
    if "register files" in ends:
        return "register files"
    if ends == {"scan input"}:
        return "scan links"
    if ends <= {"register", "scan input"} and ends:
        return "register to register"
    return "rest"


ports = Counter()
hold = [inst for inst in block.getInsts() if is_hold(inst)]
counts = Counter()
paths = Counter()
pairs = Counter()
cache = {}
for inst in hold:
    pin_in, pin_out = buffer_pins(inst)
    net_in, net_out = pin_in.getNet(), pin_out.getNet()
    if net_in.getName() not in cache:
        cache[net_in.getName()] = startpoints(net_in)
    starts = cache[net_in.getName()]
    ends = endpoints(net_out) if net_out is not None else set()
    if "deep logic" in starts | ends:
        fail(f"{inst.getName()}: no startpoint or endpoint within {DEPTH} cells")
    group = next((c for c in ("register files", "staging SRAMs", "block inputs", "output ports") if c in ends), None)
    if group is None and ends == {"scan input"}:
        group = "scan inputs"
    if group is None:
        group = next((c for c in ("input ports", "block outputs") if c in starts), "register to register")
    counts[group] += 1
    paths[path_of(starts, ends)] += 1
    pairs[(" + ".join(sorted(starts)), " + ".join(sorted(ends)))] += 1

if os.environ.get("HOLD_DETAIL"):
    print("input ports behind hold buffers (nets traced, by port name):")
    for name, count in ports.most_common(25):
        print(f"  {count:6d}  {name}")

placed = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or name.startswith(PHYSICAL):
        continue
    placed += 1
if placed == 0:
    fail(f"{db_file} has no placed cells")
total = len(hold)
share = 100.0 * total / placed
print(f"{level}: hold buffers by endpoint class")
print(f"{'class':22} {'buffers':>8}")
for group in CLASSES:
    print(f"{group:22} {counts[group]:8d}")
print(f"{'all':22} {total:8d}")
print(f"{level}: hold buffers by repaired path" + (f" ({len(blocks)} blocks)" if blocks else ""))
print(f"{'path':22} {'buffers':>8}")
for group in PATHS:
    print(f"{group:22} {paths[group]:8d}")
print("startpoints -> endpoints of each buffer:")
for (starts, ends), count in pairs.most_common():
    print(f"  {count:6d}  {starts or '-'} -> {ends or '-'}")
print(f"placed cells (no taps, fill, decap, macros): {placed}")
print(f"hold buffers: {share:.1f}% of placed cells")
if limit is not None and share > limit:
    fail(f"{level}: {total} hold buffers are {share:.1f}% of {placed} placed cells, over {limit:g}%")
print(f"HOLD BUFFERS PASS {level}: {total} of {placed} placed cells ({share:.1f}%)"
      + (f", within {limit:g}%" if limit is not None else ""))
