import gzip
import os
import re
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


# LIBERTY
def liberty_files(threshold):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = sorted(folder.glob(f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*"), reverse=True)
    files = [path for path in files if "FAKE" not in path.name]
    if not files:
        raise Failure(f"no {threshold} TT Liberty files in {folder}")
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise Failure("unbalanced Liberty group")


GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]+)\s*;")


# Only the groups and attributes a model needs: pins, ff, latch and the cell's own attributes.
def parse_group(text):
    attributes = {}
    groups = []
    position = 0
    while position < len(text):
        group = GROUP.search(text, position)
        attribute = ATTRIBUTE.search(text, position)
        if group and (not attribute or group.start() < attribute.start()):
            brace = group.end() - 1
            end = group_end(text, brace)
            names = [name.strip().strip('"') for name in group.group(2).split(",")]
            if group.group(1) in ("pin", "ff", "latch"):
                inner_attributes, _ = parse_group(text[brace + 1:end])
                groups.append((group.group(1), names, inner_attributes))
            elif group.group(1) in ("statetable", "ff_bank", "latch_bank", "bus", "bundle"):
                groups.append((group.group(1), names, {}))
            position = end + 1
        elif attribute:
            attributes[attribute.group(1)] = attribute.group(2).strip().strip('"')
            position = attribute.end()
        else:
            break
    return attributes, groups


def liberty_cells(names):
    wanted = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            wanted.setdefault(THRESHOLDS[match.group(1)], set()).add(name)
    cells = {}
    for threshold, members in wanted.items():
        for path in liberty_files(threshold):
            missing = members - set(cells)
            if not missing:
                break
            text = read_text(path)
            for header in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
                if header.group(1) in missing:
                    brace = header.end() - 1
                    cells[header.group(1)] = parse_group(text[brace + 1:group_end(text, brace)])
    return cells


# BOOLEAN FUNCTIONS
# Precedence from low to high: + |, then * & and a space, then ^, then ! and the trailing '.
def to_verilog(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise Failure(f"unparsed function '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() is not None and (peek() in ("*", "&") or peek() == "!" or peek() == "(" or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [negated()]
        while peek() == "^":
            take()
            terms.append(negated())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def negated():
        if peek() == "!":
            take()
            return f"(~{negated()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"unbalanced function '{expression}'")
            return value
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"unparsed function '{expression}'")
        return token

    value = either()
    if position != len(tokens):
        raise Failure(f"unparsed function '{expression}'")
    return value


# CELL MODELS
def cell_model(name, cell):
    attributes, groups = cell
    pins = [(names[0], inner) for kind, names, inner in groups if kind == "pin"]
    ports = [(pin, inner["direction"]) for pin, inner in pins if inner.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction in ports]
    states = [(kind, names, inner) for kind, names, inner in groups if kind in ("ff", "latch")]

    # Flops and latches
    for kind, names, inner in states:
        state, inverse = names[0], names[1] if len(names) > 1 else None
        lines.append(f"  reg {state};")
        if kind == "ff":
            lines.append(f"  wire {state}_clock = {to_verilog(inner['clocked_on'])};")
            events = [f"posedge {state}_clock"]
            branches = []
            clear = inner.get("clear")
            preset = inner.get("preset")
            if clear:
                lines.append(f"  wire {state}_clear = {to_verilog(clear)};")
                events.append(f"posedge {state}_clear")
            if preset:
                lines.append(f"  wire {state}_preset = {to_verilog(preset)};")
                events.append(f"posedge {state}_preset")
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1"}.get(inner.get("clear_preset_var1"))
                if both is None:
                    raise Failure(f"{name}: clear_preset_var1 '{inner.get('clear_preset_var1')}' not modelled")
                branches.append(f"if ({state}_clear && {state}_preset) {state} <= {both};")
            if clear:
                branches.append(f"if ({state}_clear) {state} <= 1'b0;")
            if preset:
                branches.append(f"if ({state}_preset) {state} <= 1'b1;")
            branches.append(f"{state} <= {to_verilog(inner['next_state'])};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        else:
            if "clear" in inner or "preset" in inner:
                raise Failure(f"{name}: latch with clear or preset not modelled")
            lines.append(f"  always_latch if ({to_verilog(inner['enable'])}) {state} = {to_verilog(inner['data_in'])};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")

    # Integrated clock gates: the enable latch is open while the clock is low.
    if attributes.get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
        clock = [pin for pin, inner in pins if inner.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, inner in pins if inner.get("clock_gate_enable_pin") == "true" or inner.get("clock_gate_test_pin") == "true"]
        internal = [pin for pin, inner in pins if inner.get("direction") == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise Failure(f"{name}: clock gate pins not recognised")
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always_latch if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};")
    elif any(kind in ("statetable", "ff_bank", "latch_bank", "bus", "bundle") for kind, _, _ in groups):
        raise Failure(f"{name}: state table, bank or bus not modelled")

    # Outputs
    for pin, inner in pins:
        if inner.get("direction") != "output":
            continue
        function = inner.get("function") or inner.get("state_function")
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        if "three_state" in inner:
            raise Failure(f"{name}: three-state output {pin} not modelled")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(masters, defined, path):
    needed = sorted(masters - defined)
    physical = [name for name in needed if PHYSICAL.match(name)]
    logical = [name for name in needed if not PHYSICAL.match(name)]
    cells = liberty_cells(logical)
    missing = [name for name in logical if name not in cells]
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing)}")
    text = ["// Cell models generated by scripts/liberty_models.py from the TT Liberty functions.", ""]
    text += [cell_model(name, cells[name]) for name in logical]
    text += [f"module {name} ();\nendmodule\n" for name in physical]
    path.write_text("\n".join(text))
    outputs = {name: {names[0] for kind, names, inner in cells[name][1] if kind == "pin" and inner.get("direction") == "output"}
               for name in logical}
    return len(logical), len(physical), outputs
