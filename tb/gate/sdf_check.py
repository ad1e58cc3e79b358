#!/usr/bin/env python3
"""Verdict on the delays and timing checks of one simulation with SDF.

Passes when the simulator reported every SDF file it was given, applied all
of their entries, and wrote a timing-check report with no violation after the
settling time. Violations before it are counted apart: every input of the
design leaves the unknown start state at time zero, and the first clock edge
can catch that settling, which no layout does.

The simulator's report names the instance and the kind of check but not the
pin. The pin and edge are found from the SDF: the check of that instance and
kind whose limit (the value that the run simulates) equals the reported one
to the picosecond. A violation is accepted only where a row of the waiver
file names its instance, check, pin and edge, and the row's condition holds
in the netlist or in the run's record of the flops' clears (see the waiver
file). Where several pins of the instance have that limit, a row must name
every one of them. A violation that no row accepts fails the run.
"""

import argparse
import fnmatch
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, "
    r"(?P<mismatch>\d+) CELLTYPE mismatch\); IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*?"
    r"negative delays clamped (?P<clamped>\d+); skipped constructs (?P<skipped>\d+); "
    r"parse errors (?P<parse_errors>\d+);.*?(?P<infeasible>\d+) infeasible")
SUMMARY = re.compile(r"^\[tchk\] timing checks \((?P<mode>[^)]*)\): (?P<count>\d+) violation")


# ---------------------------------------------------------------- SDF checks

SDF_CHECK_KINDS = {"$setup": "SETUP", "$hold": "HOLD", "$recovery": "RECOVERY", "$removal": "REMOVAL",
                   "$width": "WIDTH"}
SDF_CHECK = re.compile(r"^\s*\((?P<kind>SETUP|HOLD|RECOVERY|REMOVAL|WIDTH)\s+"
                       r"(?:\((?P<edge>posedge|negedge)\s+(?P<pin>[^()\s]+)\)|(?P<bare>[^()\s]+))"
                       r"(?:\s+\([^()]*\))?\s+\((?P<value>[^()]*)\)\)\s*$")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(?P<name>.*?)\s*\)\s*$")


def unescape(name):
    """Hierarchical name as the simulator reports it: no escapes."""
    return name.replace("\\", "")


def scope_of(instance, scopes):
    """The longest scope that holds the instance, and the name below it."""
    best = None
    for scope in scopes:
        if instance.startswith(scope + ".") and (best is None or len(scope) > len(best)):
            best = scope
    if best is None:
        return None, None
    return best, instance[len(best) + 1:]


def pick(value, mtm):
    fields = value.split(":")
    if len(fields) == 1:
        fields = fields * 3
    if len(fields) != 3:
        return None
    text = fields[0] if mtm == "min" else fields[2]
    return float(text) if text.strip() else None


def read_sdf_checks(files, wanted, mtm):
    """Timing checks of the wanted instances: {(scope, name): [(KIND, edge, pin, limit_ps)]}."""
    checks = {}
    by_scope = {}
    for scope, name in wanted:
        by_scope.setdefault(scope, set()).add(name)
    for scope, path in files:
        names = by_scope.get(scope)
        if not names:
            continue
        current = None
        with open(path, errors="replace") as handle:
            for line in handle:
                if "(CELL" in line:
                    current = None
                    continue
                match = SDF_INSTANCE.match(line)
                if match:
                    name = unescape(match["name"])
                    current = (scope, name) if name in names else None
                    if current:
                        checks.setdefault(current, [])
                    continue
                if current is None:
                    continue
                match = SDF_CHECK.match(line)
                if match:
                    limit = pick(match["value"], mtm)
                    if limit is not None:
                        checks[current].append((match["kind"], match["edge"] or "", match["pin"] or match["bare"],
                                                round(limit * 1000.0)))
    return checks


def identify(row, checks, scopes):
    """The (pin, edge) pairs that a report row can be, and a reason where it is not exactly one."""
    scope, name = scope_of(row[1], scopes)
    if scope is None:
        return set(), f"{row[1]} lies in no scope with an SDF file"
    kind = SDF_CHECK_KINDS.get(row[3])
    if kind is None:
        return set(), f"check {row[3]} not known"
    entries = checks.get((scope, name))
    if entries is None:
        return set(), f"{row[1]} not found in the SDF of {scope}"
    limit = int(row[6])
    found = {(pin, edge) for entry_kind, edge, pin, value in entries
             if entry_kind == kind and abs(value - limit) <= 1 and pin.upper() != "CLK"}
    if len(found) != 1:
        return found, f"{row[1]}: {len(found)} {kind} checks of {limit} ps in the SDF"
    return found, None


# ---------------------------------------------------------------- netlists

INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*?)\);",
                      re.S | re.M)
CONNECTION = re.compile(r"\.(?P<pin>\w+)\s*\((?P<net>[^()]*)\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(?P<names>[^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# cells a net passes unchanged or inverted: (input pin, output pin, inverts)
FOLLOW = (
    (re.compile(r"^sg13g2_(buf|dlygate\w*|dlyhold\w*)_?\d*$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
)
TIE_HIGH = ("sg13g2_tiehi", "L_HI")


def net_name(text):
    text = text.strip()
    return text[:-1].strip() if text.endswith(" ") else text


class Netlist:
    """Instances, pins and drivers of one flat netlist."""

    def __init__(self, path):
        text = open(path, errors="replace").read()
        self.ports = set()
        for match in PORT.finditer(text):
            for name in match["names"].split(","):
                self.ports.add(name.strip())
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            if match["cell"] in KEYWORDS:
                continue
            name = unescape(match["name"]).strip()
            pins = {c["pin"]: unescape(net_name(c["net"])).strip() for c in CONNECTION.finditer(match["pins"])}
            self.cells[name] = match["cell"]
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(match["cell"], pin):
                    self.drivers.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        if cell.startswith("sg13g2_"):
            return pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK")
        return False

    def source(self, net):
        """Follow buffers and inverters back from a net: (net, driver, pin, inverted)."""
        inverted = False
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return net, None, None, inverted
            name, pin = drivers[0]
            cell = self.cells[name]
            for pattern, in_pin, out_pin, inverts in FOLLOW:
                if pattern.match(cell) and pin == out_pin and in_pin in self.pins[name]:
                    net = self.pins[name][in_pin]
                    inverted ^= inverts
                    break
            else:
                return net, name, pin, inverted
        return net, None, None, inverted


def trace_to_port(netlists, scope, net, port):
    """Whether the net is the top port through buffers alone, across copies' pins."""
    inverted = False
    while True:
        netlist = netlists[scope]
        net, driver, _, flip = netlist.source(net)
        inverted ^= flip
        if driver is not None:
            return False, f"{net} driven by {driver} ({netlist.cells[driver]})"
        if net not in netlist.ports:
            return False, f"{net} has no single driver"
        parent, copy = scope_of(scope, netlists)
        if parent is None:
            if net != port or inverted:
                return False, f"reaches port {net}{' inverted' if inverted else ''}, not {port}"
            return True, None
        connection = netlists[parent].pins.get(copy, {}).get(net)
        if connection is None:
            return False, f"{copy} has no pin {net} in {parent}"
        scope, net = parent, connection


# ---------------------------------------------------------------- waivers

def read_waivers(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in CONDITIONS or not fields[4].strip():
                raise SystemExit(f"{path}:{number}: waiver row not understood: {line.strip()}")
            pin_edge = fields[2].split()
            if len(pin_edge) != 2 or pin_edge[0] not in ("posedge", "negedge", "edge") or \
                    not all(pin_edge[1].split(",")):
                raise SystemExit(f"{path}:{number}: pin and edge not understood: {fields[2]}")
            rows.append({"instance": fields[0], "check": fields[1], "edge": pin_edge[0],
                         "pins": pin_edge[1].split(","), "condition": fields[3], "reason": fields[4].strip(),
                         "line": number})
    return rows


def scan_enable_low(context, scope, name, row):
    """The run holds the scan enable port low, and the flop's SCE is that port."""
    if not context.scan_enable_low:
        return False, "the run does not hold a scan enable low"
    sce = context.netlists[scope].pins.get(name, {}).get("SCE")
    if sce is None:
        return False, f"{name} has no SCE pin"
    return trace_to_port(context.netlists, scope, sce, context.scan_enable_low)


def reset_assertion(context, scope, name, row):
    """D comes from a flop whose D is tied high, so that it falls only under its
    asynchronous reset, and both flops' resets are one net through buffers."""
    netlist = context.netlists[scope]
    pins = netlist.pins.get(name, {})
    if "D" not in pins or "RESET_B" not in pins:
        return False, f"{name} has no D or RESET_B"
    _, driver, pin, inverted = netlist.source(pins["D"])
    if driver is None or pin != "Q" or inverted:
        return False, f"{name}'s D is not a flop's Q"
    driver_pins = netlist.pins[driver]
    _, tie, tie_pin, tie_inverted = netlist.source(driver_pins.get("D", ""))
    if tie is None or (netlist.cells[tie], tie_pin) != TIE_HIGH or tie_inverted:
        return False, f"{driver}'s D is not tied high"
    if "RESET_B" not in driver_pins:
        return False, f"{driver} has no RESET_B"
    own = netlist.source(pins["RESET_B"])
    theirs = netlist.source(driver_pins["RESET_B"])
    if own[0] != theirs[0] or own[3] != theirs[3]:
        return False, f"{name} and {driver} have different resets ({own[0]}, {theirs[0]})"
    return True, None


def held_in_clear(context, scope, name, row):
    """The flop's own RESET_B was recorded low from before the earlier of the
    check's two events until the clear window after the later one."""
    if "RESET_B" not in context.netlists[scope].pins.get(name, {}):
        return False, f"{name} has no RESET_B pin"
    record = context.clear_record
    if record is None:
        return False, "the run gave no clear record"
    if record.error:
        return False, record.error
    if row[1] in record.tied:
        return False, f"{name}'s RESET_B is tied high"
    changes = record.changes.get(row[1])
    if changes is None:
        return False, f"{row[1]} is not in the clear record"
    start = min(float(row[4]), float(row[5]))
    end = max(float(row[4]), float(row[5])) + context.clear_window_ps
    if record.end < end:
        return False, (f"the clear record ends at {record.end / 1000:.3f} ns, "
                       f"before the window closes at {end / 1000:.3f} ns")
    before = [value for time, value in changes if time < start]
    if not before or before[-1] != "0":
        value = before[-1] if before else "not recorded"
        return False, f"RESET_B is {value} before {start / 1000:.3f} ns"
    for time, value in changes:
        if start <= time <= end and value != "0":
            return False, (f"RESET_B goes {value} at {time / 1000:.3f} ns, inside the window "
                           f"{start / 1000:.3f} to {end / 1000:.3f} ns")
    return True, None


CONDITIONS = {"scan-enable-low": scan_enable_low, "reset-assertion": reset_assertion, "held-in-clear": held_in_clear}


def waiver_for(row, found, waivers, context):
    """The first waiver row that accepts a violation, whichever of the found
    (pin, edge) pairs it is, or the reasons none did."""
    scope, name = scope_of(row[1], context.netlists)
    reasons = []
    for waiver in waivers:
        if waiver["check"] != row[3]:
            continue
        if not all(pin in waiver["pins"] and waiver["edge"] in (edge, "edge") for pin, edge in found):
            continue
        if not fnmatch.fnmatchcase(name or "", waiver["instance"]):
            continue
        if scope is None:
            reasons.append(f"{row[1]} lies in no scope with a netlist")
            continue
        held, why = CONDITIONS[waiver["condition"]](context, scope, name, row)
        if held:
            return waiver, None
        reasons.append(f"line {waiver['line']}: {why}")
    return None, "; ".join(reasons) or "no waiver row"


# ---------------------------------------------------------------- clear record

RECORD_CHANGE = re.compile(r"^(?P<time>\d+) (?P<index>\d+) (?P<value>[01xz])$")
RECORD_PIN = re.compile(r"^pin (?P<index>\d+) (?P<name>\S+)$")
RECORD_TIED = re.compile(r"^tied (?P<name>\S+)$")


class ClearRecord:
    """Changes of RESET_B at each probed flop, as the run's probe wrote them:
    {instance: [(time_ps, value)]}, and the flops whose RESET_B is tied high.
    Anything short of a whole record leaves the reason in error."""

    def __init__(self, path):
        self.changes = {}
        self.tied = set()
        self.end = None
        self.error = None
        self.count = 0
        try:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.error = f"no clear record ({error.strerror}: {path})"
            return
        counts = None
        names = {}
        samples = {}
        last = 0
        for number, line in enumerate(lines, 1):
            change = RECORD_CHANGE.match(line)
            pin = RECORD_PIN.match(line)
            tie = RECORD_TIED.match(line)
            if self.end is not None:
                self.error = f"clear record line {number} follows its end: {line}"
                return
            if change:
                time = int(change["time"])
                if time < last:
                    self.error = f"clear record line {number} goes back in time: {line}"
                    return
                last = time
                samples.setdefault(int(change["index"]), []).append((time, change["value"]))
            elif pin and int(pin["index"]) not in names:
                names[int(pin["index"])] = pin["name"]
            elif tie and tie["name"] not in self.tied:
                self.tied.add(tie["name"])
            elif re.fullmatch(r"pins \d+ tied \d+", line) and counts is None:
                counts = int(line.split()[1]), int(line.split()[3])
            elif re.fullmatch(r"end \d+", line) and int(line.split()[1]) >= last:
                self.end = int(line.split()[1])
            else:
                self.error = f"clear record line {number} not understood: {line}"
                return
        if counts is None:
            self.error = f"clear record {path} has no pin counts"
            return
        pins, tied = counts
        if sorted(names) != list(range(pins)) or any(index not in names for index in samples):
            self.error = f"clear record names {len(names)} pins and has values of {len(samples)}, not {pins}"
        elif len(self.tied) != tied:
            self.error = f"clear record names {len(self.tied)} of its {tied} tied pins"
        elif any(samples.get(index, [(None,)])[0][0] != 0 for index in range(pins)):
            self.error = "clear record has a pin without a value at time 0"
        elif self.end is None:
            self.error = f"clear record {path} has no end line, so the run did not finish"
        else:
            self.count = pins
            self.changes = {names[index]: samples[index] for index in range(pins)}


class Context:
    def __init__(self, netlists, scan_enable_low, clear_record, clear_window_ns):
        self.netlists = netlists
        self.scan_enable_low = scan_enable_low
        self.clear_record = clear_record
        self.clear_window_ps = (clear_window_ns or 0.0) * 1000.0


def pairs(values, what):
    result = []
    for value in values:
        if "=" not in value:
            raise SystemExit(f"--{what} wants SCOPE=FILE, not {value}")
        scope, path = value.split("=", 1)
        result.append((scope, path))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--files", type=int, required=True, help="number of SDF annotations given")
    parser.add_argument("--tchk-report", required=True)
    parser.add_argument("--settle-ns", type=float, required=True,
                        help="violations whose reference event comes before this time are counted apart")
    parser.add_argument("--sdf", action="append", default=[], metavar="SCOPE=FILE",
                        help="an SDF file as the simulator applied it, to find each violation's pin")
    parser.add_argument("--mtm", choices=("min", "max"), required=True, help="the SDF values that the run simulates")
    parser.add_argument("--netlist", action="append", default=[], metavar="SCOPE=FILE",
                        help="the netlist at a scope, for the waivers' conditions")
    parser.add_argument("--waivers", required=True, help="waiver file (tab-separated)")
    parser.add_argument("--scan-enable-low", metavar="PORT",
                        help="the run holds this port of the design low from start to end")
    parser.add_argument("--clear-record", help="RESET_B of every flop as the run's probe recorded it")
    parser.add_argument("--clear-window-ns", type=float,
                        help="how long a flop's clear must stay low after the later event of a check")
    args = parser.parse_args()
    if (args.clear_record is None) != (args.clear_window_ns is None):
        parser.error("--clear-record and --clear-window-ns go together")
    waivers = read_waivers(args.waivers)

    reasons = []
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        reasons.append(f"no log ({error.strerror})")

    # annotation
    annotations = [ANNOTATION.match(line) for line in lines if line.startswith("[sdf] ")]
    if any(match is None for match in annotations):
        reasons.append("an [sdf] line not understood")
    annotations = [match for match in annotations if match]
    if len(annotations) != args.files:
        reasons.append(f"{len(annotations)} SDF annotations reported, {args.files} given")
    # each annotation reports the negative-limit pairs of the whole design so far
    infeasible = int(annotations[-1]["infeasible"]) if annotations else 0
    for match in annotations:
        where = f"{match['file']} at {match['scope']}"
        values = {key: int(value) for key, value in match.groupdict().items()
                  if key not in ("file", "corner", "scope")}
        faults = []
        if values["cells_matched"] != values["cells"] or values["not_found"] or values["mismatch"]:
            faults.append(f"cells {values['cells_matched']}/{values['cells']}")
        if values["iopath_applied"] != values["iopath"]:
            faults.append(f"IOPATH {values['iopath_applied']}/{values['iopath']}")
        if values["wires_applied"] != values["wires"] or values["unresolved"]:
            faults.append(f"wires {values['wires_applied']}/{values['wires']}, {values['unresolved']} unresolved")
        if values["checks_applied"] != values["checks"]:
            faults.append(f"checks {values['checks_applied']}/{values['checks']}")
        for key in ("clamped", "skipped", "parse_errors"):
            if values[key]:
                faults.append(f"{key.replace('_', ' ')} {values[key]}")
        if faults:
            reasons.append(f"{where}: {', '.join(faults)}")

    # timing checks
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("[tchk] ")]
    summaries = [match for match in summaries if match]
    if len(summaries) != 1:
        reasons.append(f"{len(summaries)} timing-check summaries in the log")
    elif "x-injection ON" not in summaries[0]["mode"]:
        reasons.append(f"timing checks not injecting unknowns ({summaries[0]['mode']})")
    rows = []
    try:
        with open(args.tchk_report) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["t", "instance", "cell", "check", "t_ref", "t_event"]:
                reasons.append(f"timing-check report header not understood: {header}")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 8:
                    reasons.append(f"timing-check report row not understood: {line.strip()}")
                    break
                rows.append(fields)
    except OSError as error:
        reasons.append(f"no timing-check report ({error.strerror})")
    if summaries and len(rows) != int(summaries[0]["count"]):
        reasons.append(f"{len(rows)} report rows against {summaries[0]['count']} violations in the log")

    # the probe's record of the clears, which a run that has one must write whole
    record = None
    if args.clear_record:
        record = ClearRecord(args.clear_record)
        if record.error:
            reasons.append(record.error)
        else:
            changes = sum(len(values) for values in record.changes.values()) - record.count
            print(f"  clear record: {record.count} RESET_B pins probed ({len(record.tied)} more tied high), "
                  f"{changes} changes after the first value, ends at {record.end / 1000:.3f} ns")
    settle_ps = args.settle_ns * 1000.0
    settling = [row for row in rows if float(row[4]) < settle_ps]
    late = [row for row in rows if float(row[4]) >= settle_ps]

    # each late violation's pin, and the waiver row that accepts it
    waived = []
    refusals = []
    if late:
        sdf_files = pairs(args.sdf, "sdf")
        scopes = {scope for scope, _ in sdf_files}
        wanted = {scope_of(row[1], scopes) for row in late}
        checks = read_sdf_checks(sdf_files, wanted, args.mtm)
        parsed = {}
        netlists = {}
        for scope, path in pairs(args.netlist, "netlist"):
            if path not in parsed:
                parsed[path] = Netlist(path)
            netlists[scope] = parsed[path]
        context = Context(netlists, args.scan_enable_low, record, args.clear_window_ns)
        kept = []
        for row in late:
            found, unclear = identify(row, checks, scopes)
            if not found:
                print(f"  pin not identified: {unclear}")
                kept.append(row)
                refusals.append(f"pin not identified: {unclear}")
                continue
            waiver, why = waiver_for(row, found, waivers, context)
            pins = " or ".join(f"{edge} {pin}" for pin, edge in sorted(found))
            label = f"{row[3]} {pins} of {row[1]} at {float(row[0]) / 1000:.3f} ns, short by {row[7]} ps"
            if waiver:
                print(f"  waived (line {waiver['line']}, {waiver['condition']}): {label}")
                waived.append(row)
            else:
                if unclear:
                    why = f"pin not identified: {unclear}; {why}"
                print(f"  not waived: {label} ({why})")
                kept.append(row)
                refusals.append(why)
        late = kept
    kinds = {}
    for row in late:
        kinds[row[3]] = kinds.get(row[3], 0) + 1
    if late:
        first = late[0]
        reasons.append(f"{len(late)} timing violations ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
                       f"first {first[3]} at {first[1]} ({first[2]}) at {float(first[0]) / 1000:.3f} ns, "
                       f"short by {first[7]} ps ({refusals[0]})")

    print(f"  {len(annotations)} SDF files applied, {infeasible} negative-limit pairs the simulator could not realize")
    print(f"  {len(rows)} timing violations, {len(settling)} of them before {args.settle_ns:g} ns, "
          f"{len(waived)} later ones waived")
    if reasons:
        print(f"{args.name} FAIL: {'; '.join(reasons)} (log {args.log})")
        sys.exit(1)
    print(f"{args.name} PASS")


if __name__ == "__main__":
    main()
