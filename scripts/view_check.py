import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROCESS = {"slow": "SS", "fast": "FF"}
SAMPLE = [
    "desc0_valid", "desc0_data[0]", "desc1_data[64]", "desc2_data[127]", "desc3_valid", "desc0_ready", "desc3_ready",
    "rec_ready", "rec_valid", "rec_data[0]", "rec_data[63]",
    "scan_in[0]", "scan_in[4]", "scan_in[39]", "scan_en", "scan_out[0]", "scan_out[39]",
    "tms", "tdi", "tdo",
]
# Bounds on view less flat, in ps. On run T22 the setup and hold constraints of the inputs stayed within 6.2 ps
# of flat timing at both corners, so 10 ps leaves room for small layout changes and still catches a view of
# another corner or layout, which moves them by 80 ps or more. The late clock-to-output lies up to 22 ps above
# flat timing on T22 (rec_data at 8 fF, SS), because the writer starts each table from the arrival at the
# constraints' own output load and adds the driver's delay for the chip's load on top. It may therefore be up
# to 25 ps above and 10 ps below. The min view's early clock-to-output is timed at each load of its tables. It
# must never lie above flat timing's early arrival, which would make a chip's hold check optimistic, and may
# lie up to 25 ps below it. On release 1.0 it lay 0.3 to 1.0 ps below flat timing at the top's own outputs and
# 6 to 15 ps below at scan_out, whose paths pass through the slices' min views.
INPUT_BOUNDS = (-10.0, 10.0)
LATE_OUTPUT_BOUNDS = (-10.0, 25.0)
EARLY_OUTPUT_BOUNDS = (-25.0, 0.0)

# The memories have typical views only, so a figure on a path that ends or starts at one is an estimate.
MEMORIES = {"fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"}


def fail(message):
    print(f"VIEW CHECK FAIL: {message}")
    sys.exit(1)


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def read_liberty(path):
    stack = [Group("file", "")]
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) < 2:
                fail(f"{path} line {number} closes a group that is not open")
            stack.pop()
        elif match := GROUP.match(line):
            group = Group(match.group(1), match.group(2))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match := COMPLEX.match(line):
            stack[-1].attributes[match.group(1)] = match.group(2).replace('"', "").replace(" ", "")
        elif match := SIMPLE.match(line):
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
        else:
            fail(f"{path} line {number} is not read: {line}")
    if len(stack) != 1:
        fail(f"{path} ends inside a group")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, not 1")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def view_pins(library):
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"library {library.name} holds {len(cells)} cells, not 1")
    return cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]


def view_arcs(library):
    pins = view_pins(library)
    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            if "related_pin" not in timing.attributes:
                continue
            key = (pin.name, timing.attributes["related_pin"], timing.attributes.get("timing_type"))
            tables = {}
            for group in timing.groups:
                values = numbers(group.attributes["values"])
                axis = numbers(group.attributes["index_1"]) if "index_1" in group.attributes else []
                tables[group.kind] = (axis, values)
            if key in arcs:
                fail(f"library {library.name} has two {key[2]} arcs from {key[1]} on {key[0]}")
            arcs[key] = tables
    return arcs


def at_load(table, load):
    axis, values = table
    if not axis:
        return values[0]
    if load <= axis[0]:
        index = 0
    elif load >= axis[-1]:
        index = len(axis) - 2
    else:
        index = max(i for i in range(len(axis) - 1) if axis[i] <= load)
    share = (load - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


# CORNER AND MODE
def check_view(library, path, mode, corner, suffix=""):
    if library.attributes.get("time_unit") != "1ps":
        fail(f"{path} counts time in {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != "1,fF":
        fail(f"{path} counts capacitance in {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    if not library.name.endswith(f"_{mode}_{corner}{suffix}"):
        kind = "min view" if suffix else "view"
        fail(f"library {library.name} in {path} is not a {mode} {kind} at the {corner} corner")
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    reference = kit / f"asap7sc7p5t_SEQ_RVT_{PROCESS[corner]}_nldm_220123.lib"
    if not reference.is_file():
        fail(f"no kit library {reference}")
    expected = dict(re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)", reference.read_text(), re.M))
    for name in ("nom_voltage", "nom_temperature"):
        if name not in expected or name not in library.attributes:
            fail(f"no {name} in {reference.name} or {path}")
        if float(library.attributes[name]) != float(expected[name]):
            fail(f"{path} has {name} {library.attributes[name]}, the {corner} corner {expected[name]}")


# MIN VIEW AGAINST MAX VIEW
# The min view is the max view with other clock-to-output tables, so pins, arcs, tables and constraints match.
def compare_views(library, min_library, arcs, early_arcs):
    failures = []
    pins = {pin.name: pin.attributes.get("direction") for pin in view_pins(library)}
    early_pins = {pin.name: pin.attributes.get("direction") for pin in view_pins(min_library)}
    for name in sorted(set(pins) | set(early_pins)):
        if pins.get(name) != early_pins.get(name):
            failures.append(f"pin {name} is {pins.get(name, 'missing')} in the max view and "
                            f"{early_pins.get(name, 'missing')} in the min view")
    for key in sorted(set(arcs) | set(early_arcs), key=str):
        pin, related, timing_type = key
        if key not in arcs or key not in early_arcs:
            failures.append(f"{pin} {timing_type} arc from {related} is only in the "
                            f"{'max' if key in arcs else 'min'} view")
        elif set(arcs[key]) != set(early_arcs[key]):
            failures.append(f"{pin} {timing_type} arc from {related} has other tables in the min view")
        elif not timing_type.endswith("_edge") and arcs[key] != early_arcs[key]:
            failures.append(f"{pin} {timing_type} arc from {related} has other values in the min view")
    return failures


# FLAT TIMING
def flat_rows(arguments, out):
    rows = out / f"flat_{arguments.mode}_{arguments.corner}.tsv"
    log = out / f"flat_{arguments.mode}_{arguments.corner}.log"
    environment = dict(os.environ, VIEW_CHECK_CORNER=arguments.corner, VIEW_CHECK_MODE=arguments.mode,
                       VIEW_CHECK_OUT=str(out), VIEW_CHECK_PORTS=" ".join(SAMPLE))
    command = shlex.split(arguments.sta) + [str(ROOT / "scripts" / "view_check.tcl")]
    rows.unlink(missing_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"flat timing did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if "FAIL" in line:
            print(line)
    if result.returncode != 0 or not rows.is_file():
        fail(f"flat timing stopped with status {result.returncode} ({log})")
    clocks = {}
    figures = {}
    for number, line in enumerate(rows.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = fields[2]
        elif fields[0] in ("input", "output") and len(fields) == 10:
            value = None if fields[6] == "-" else float(fields[6])
            load = None if fields[7] == "-" else float(fields[7])
            figures[tuple(fields[:6])] = (value, load, fields[9])
        else:
            fail(f"{rows} line {number} is not read: {line}")
    if set(name for _, name, *_ in figures) != set(SAMPLE):
        fail(f"{rows} does not cover every sampled port")
    return clocks, figures


# COMPARE
def compare(arcs, early_arcs, clocks, figures):
    rows = []
    failures = []
    compared = {"input": 0, "output": 0}
    for port in SAMPLE:
        port_rows = []
        for (direction, name, transition, clock, edge, bound), (flat, load, cell) in figures.items():
            if name != port:
                continue
            edge_word = {"rise": "rising", "fall": "falling"}[edge]
            if direction == "input":
                check = {"max": "setup", "min": "hold"}[bound]
                kind = {"rise": "rise_constraint", "fall": "fall_constraint"}[transition]
                tables = arcs.get((port, clocks[clock], f"{check}_{edge_word}"), {})
                bounds = INPUT_BOUNDS
            else:
                check = {"max": "clock-to-output", "min": "early clock-to-output"}[bound]
                kind = {"rise": "cell_rise", "fall": "cell_fall"}[transition]
                bound_arcs = arcs if bound == "max" else early_arcs
                tables = bound_arcs.get((port, clocks[clock], f"{edge_word}_edge"), {})
                bounds = LATE_OUTPUT_BOUNDS if bound == "max" else EARLY_OUTPUT_BOUNDS
            view = at_load(tables[kind], load) if kind in tables else None
            if view is None and flat is None:
                continue
            label = f"{clock} {edge}, {transition}"
            if view is None:
                verdict = "FAIL no arc in the min view" if check.startswith("early") else "FAIL no arc in the view"
            elif flat is None:
                # Clock-to-output arcs are written from arrivals, so they stay on outputs that the mode leaves
                # untimed. Setup and hold arcs come from timed paths only.
                verdict = "view only" if direction == "output" else "FAIL no flat path"
            elif not bounds[0] <= view - flat <= bounds[1]:
                verdict = f"FAIL outside {bounds[0]:+g} to {bounds[1]:+g} ps"
            else:
                verdict = "ok"
            if view is not None and flat is not None:
                compared[direction] += 1
            if cell in MEMORIES:
                verdict += ", estimate"
            if verdict.startswith("FAIL"):
                failures.append(f"{port} {check} ({label}): {verdict[5:]}")
            port_rows.append((port, check, label, view, flat, verdict))
        if not port_rows:
            port_rows.append((port, "not timed in this mode", "", None, None, "ok"))
        rows.extend(port_rows)
    for direction, count in compared.items():
        if not count:
            failures.append(f"no sampled {direction} has both a view arc and a flat path")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="A top Liberty view and its min view against flat timing of the same "
                                     "layout at its ports.")
    parser.add_argument("view", type=pathlib.Path, help="a view of the top, such as gimbal_frm_func_slow.lib")
    parser.add_argument("--min-view", type=pathlib.Path, required=True,
                        help="the min view of the same mode and corner, such as gimbal_frm_func_slow_min.lib")
    parser.add_argument("--mode", required=True, choices=["func", "capture"])
    parser.add_argument("--corner", required=True, choices=sorted(PROCESS))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "view_check")
    parser.add_argument("--sta", default="sta -no_splash -threads 1 -exit")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    for view in (arguments.view, arguments.min_view):
        if not view.is_file():
            fail(f"no view {view}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    library = read_liberty(arguments.view)
    check_view(library, arguments.view, arguments.mode, arguments.corner)
    min_library = read_liberty(arguments.min_view)
    check_view(min_library, arguments.min_view, arguments.mode, arguments.corner, "_min")
    arcs = view_arcs(library)
    early_arcs = view_arcs(min_library)
    view_failures = compare_views(library, min_library, arcs, early_arcs)
    clocks, figures = flat_rows(arguments, arguments.out)
    for clock, source in clocks.items():
        if not any(related == source for _, related, _ in arcs):
            fail(f"the view has no arc related to {source}, the source of clock {clock}")
    rows, failures = compare(arcs, early_arcs, clocks, figures)
    failures = view_failures + failures

    # TABLE
    lines = [f"{library.name} and {min_library.name} against flat timing, mode {arguments.mode}, "
             f"corner {arguments.corner}, values in ps",
             f"{'port':16} {'check':22} {'clock, data':18} {'view':>9} {'flat':>9} {'view-flat':>9}  verdict"]
    for port, check, label, view, flat, verdict in rows:
        view_text = "-" if view is None else f"{view:.1f}"
        flat_text = "-" if flat is None else f"{flat:.1f}"
        difference = "-" if view is None or flat is None else f"{view - flat:+.1f}"
        lines.append(f"{port:16} {check:22} {label:18} {view_text:>9} {flat_text:>9} {difference:>9}  {verdict}")
    lines += [f"VIEW CHECK FAIL: {failure}" for failure in failures]
    if failures:
        lines.append(f"VIEW CHECK FAIL: {len(failures)} of {len(rows)} rows")
    else:
        lines.append(f"VIEW CHECK PASS: {len(rows)} rows within their bounds")
    print("\n".join(lines))
    (arguments.out / f"{arguments.mode}_{arguments.corner}.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
