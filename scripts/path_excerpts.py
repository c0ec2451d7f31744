#!/usr/bin/env python3
# ==============================================================================
# path_excerpts.py    Worst sign-off timing paths as reStructuredText
# ==============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

NAME = "path excerpts"
MODES = ("func", "shift")
CHECKS = (("setup", "slow_1p08V_125C", "max"), ("hold", "fast_1p32V_m40C", "min"))
COUNT = 3

# Every printed value is rounded to 0.1 ps, so a sum of three may be off by 0.15 ps
TOLERANCE = 0.000151

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/full", help="output folder of a signoff run")
parser.add_argument("--report", help="excerpt this one setup or hold report instead")
parser.add_argument("--output", help="write the excerpt to this file instead")
args = parser.parse_args()


class ReportError(Exception):
    pass


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Report lines
# ------------------------------------------------------------------------------

NUMBER = re.compile(r"-?\d+\.\d+$")
PIN = re.compile(r"(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)$")
SEPARATOR = re.compile(r"-{20,}$")
COLUMNS = "Fanout Cap Slew Delay Time Description".split()
WARNING = re.compile(r"\[WARNING STA-\d+\] ")

CLOCK_TERMS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
REQUIRED_TERMS = {
    "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "output external delay", "time borrowed from endpoint", "max_delay", "min_delay",
}
BORROW = re.compile(r"(\S+ nominal pulse width|clock latency difference|library setup time"
                    r"|CRPR difference|max time borrow|actual time borrow)\s+(-?\d+\.\d+)$")


@dataclass
class Line:
    number: int
    kind: str
    text: str
    delay: float = 0.0
    time: float = 0.0
    pin: str = ""
    cell: str = ""


@dataclass
class TimingPath:
    source: str
    first: int
    start: str = ""
    start_kind: str = ""
    end: str = ""
    end_kind: str = ""
    group: str = ""
    side: str = ""
    arrival_lines: list = field(default_factory=list)
    required_lines: list = field(default_factory=list)
    arrival: float = 0.0
    required: float = 0.0
    slack: float = 0.0
    borrow: dict = field(default_factory=dict)


def timing_line(number, text):
    """One line of the arrival or required section, or the closing time."""
    tokens = text.split()
    values = []
    if len(tokens) > 1 and tokens[0].isdigit() and NUMBER.match(tokens[1]):
        values.append(float(tokens.pop(0)))
    while tokens and NUMBER.match(tokens[0]):
        values.append(float(tokens.pop(0)))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
    rest = " ".join(tokens)
    pin = PIN.match(rest)
    clock = CLOCK_EDGE.match(rest)

    if edge and pin and len(values) in (3, 5):
        return Line(number, "pin", rest, values[-2], values[-1], pin.group(1), pin.group(2))
    if not edge and clock and len(values) == 2:
        return Line(number, "edge", rest, values[0], values[1], clock.group(1), clock.group(2))
    if not edge and rest in CLOCK_TERMS and len(values) == 2:
        return Line(number, "clock", rest, values[0], values[1])
    if rest == "input external delay" and len(values) == 2:
        return Line(number, "input", rest, values[0], values[1])
    if not edge and rest in REQUIRED_TERMS and len(values) == 2:
        return Line(number, "term", rest, values[0], values[1])
    if not edge and rest in ("data arrival time", "data required time") and len(values) == 1:
        return Line(number, "total", rest, 0.0, values[0])
    raise ReportError(f"line {number}: cannot read '{text.strip()}'")


def chained(lines, total, what):
    """Each line's time must be the previous time plus its own delay."""
    time = 0.0
    for line in lines:
        if abs(time + line.delay - line.time) > TOLERANCE:
            raise ReportError(f"line {line.number}: {what} time {line.time:.4f} is not "
                              f"{time:.4f} + {line.delay:.4f}")
        time = line.time
    if abs(time - total) > TOLERANCE:
        raise ReportError(f"{what} time {total:.4f} is not the last line's {time:.4f}")


# ------------------------------------------------------------------------------
# Report parser
# ------------------------------------------------------------------------------

def point(lines, index, label):
    """A 'Startpoint:' or 'Endpoint:' entry, with its kind on the same line or the next."""
    match = re.match(rf"{label}: (\S+)(?: \((.+)\))?$", lines[index])
    if not match:
        raise ReportError(f"line {index + 1}: expected '{label}:', read '{lines[index].strip()}'")
    if match.group(2):
        return match.group(1), match.group(2), index + 1
    kind = re.match(r"\s+\((.+)\)$", lines[index + 1]) if index + 1 < len(lines) else None
    if not kind:
        raise ReportError(f"line {index + 2}: expected the kind of {label.lower()} {match.group(1)}")
    return match.group(1), kind.group(1), index + 2


def expect(lines, index, pattern, what):
    if index >= len(lines):
        raise ReportError(f"report ends at line {index} where {what} was expected")
    match = re.match(pattern, lines[index])
    if not match:
        raise ReportError(f"line {index + 1}: expected {what}, read '{lines[index].strip()}'")
    return match


def read_path(source, lines, index):
    path = TimingPath(source, index + 1)
    path.start, path.start_kind, index = point(lines, index, "Startpoint")
    path.end, path.end_kind, index = point(lines, index, "Endpoint")
    path.group = expect(lines, index, r"Path Group: (.+)$", "'Path Group:'").group(1)
    path.side = expect(lines, index + 1, r"Path Type: (max|min)$", "'Path Type: max' or 'min'").group(1)
    expect(lines, index + 2, r"\s*$", "a blank line")
    if index + 3 >= len(lines) or lines[index + 3].split() != COLUMNS:
        raise ReportError(f"line {index + 4}: expected the column titles {' '.join(COLUMNS)}")
    expect(lines, index + 4, SEPARATOR.pattern, "a ruled line")
    index += 5

    # Arrival and required sections
    for section in ("arrival", "required"):
        collected = path.arrival_lines if section == "arrival" else path.required_lines
        while True:
            if index >= len(lines):
                raise ReportError(f"report ends inside the {section} section of the path at line {path.first}")
            line = timing_line(index + 1, lines[index])
            index += 1
            if line.kind == "total":
                if line.text != f"data {section} time":
                    raise ReportError(f"line {line.number}: '{line.text}' closes the {section} section")
                break
            collected.append(line)
        if section == "arrival":
            path.arrival = line.time
            expect(lines, index, r"\s*$", "a blank line after the data arrival time")
            index += 1
        else:
            path.required = line.time

    # Summary
    expect(lines, index, SEPARATOR.pattern, "a ruled line")
    required = float(expect(lines, index + 1, r"\s+(-?\d+\.\d+)\s+data required time$", "the data required time").group(1))
    arrival = float(expect(lines, index + 2, r"\s+(-?\d+\.\d+)\s+data arrival time$", "the data arrival time").group(1))
    expect(lines, index + 3, SEPARATOR.pattern, "a ruled line")
    path.slack = float(expect(lines, index + 4, r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", "the slack").group(1))
    index += 5
    if abs(required - path.required) > TOLERANCE or abs(abs(arrival) - path.arrival) > TOLERANCE:
        raise ReportError(f"line {index - 4}: summary times differ from the sections of the path at line {path.first}")

    # Latch endpoints add their borrowing figures
    if index + 1 < len(lines) and lines[index + 1].strip() == "Time Borrowing Information":
        expect(lines, index, r"\s*$", "a blank line")
        index += 2
        rules = 0
        while rules < 3:
            text = lines[index] if index < len(lines) else ""
            if SEPARATOR.match(text):
                rules += 1
            elif BORROW.match(text):
                label, value = BORROW.match(text).groups()
                path.borrow[label] = float(value)
            else:
                raise ReportError(f"line {index + 1}: cannot read time borrowing line '{text.strip()}'")
            index += 1
        if "actual time borrow" not in path.borrow:
            raise ReportError(f"path at line {path.first}: time borrowing without an actual borrow")

    check(path)
    return path, index


def check(path):
    where = f"path at line {path.first}"
    chained(path.arrival_lines, path.arrival, f"{where}: arrival")
    chained(path.required_lines, path.required, f"{where}: required")
    expected = path.required - path.arrival if path.side == "max" else path.arrival - path.required
    if abs(expected - path.slack) > TOLERANCE:
        raise ReportError(f"{where}: slack {path.slack:.4f} is not {expected:.4f}")


def read_report(source):
    if not source.is_file():
        raise ReportError(f"missing {source}")
    lines = source.read_text().splitlines()
    paths = []
    index = 0
    try:
        while index < len(lines):
            text = lines[index]
            if not text.strip() or (not paths and (WARNING.match(text) or text.startswith("#"))):
                index += 1
            elif text.startswith("Startpoint:"):
                path, index = read_path(str(source), lines, index)
                paths.append(path)
            else:
                raise ReportError(f"line {index + 1}: cannot read '{text.strip()}' between paths")
        if not paths:
            raise ReportError("no path")
    except ReportError as error:
        raise ReportError(f"{source}: {error}") from None
    return paths


# ------------------------------------------------------------------------------
# Terms of one path
# ------------------------------------------------------------------------------

BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")


@dataclass
class Terms:
    launch_edge: object = None
    launch_clock: str = ""
    launch_arrival: float = 0.0
    launch_pin: str = ""
    input_delay: object = None
    data_delay: float = 0.0
    data_lines: list = field(default_factory=list)
    endpoint_pin: str = ""
    capture_edge: object = None
    capture_clock: str = ""
    capture_arrival: object = None
    capture_pin: str = ""
    required_terms: list = field(default_factory=list)
    skew: object = None


def terms(path):
    where = f"{path.source}: path at line {path.first}"
    result = Terms()
    lines = path.arrival_lines
    if not lines or lines[-1].kind != "pin":
        raise ReportError(f"{where}: the arrival section does not end at a pin")
    result.endpoint_pin = lines[-1].pin
    if lines[0].kind == "edge":
        result.launch_edge = lines[0]

    # Launch side: clock lines up to the start of the data
    if "input port" in path.start_kind:
        starts = [at for at, line in enumerate(lines) if line.kind == "input"]
        if len(starts) != 1:
            raise ReportError(f"{where}: input port start without exactly one input external delay")
        begin = starts[0]
        result.input_delay = lines[begin].delay
        result.launch_arrival = lines[begin].time - lines[begin].delay
        if begin and lines[begin - 1].kind == "pin":
            result.launch_pin = lines[begin - 1].pin
        data_from = lines[begin].time
    else:
        owned = [at for at, line in enumerate(lines) if line.kind == "pin" and line.pin.startswith(path.start + "/")]
        if len(owned) < 2 or owned[1] != owned[0] + 1:
            raise ReportError(f"{where}: no clock pin and output of startpoint {path.start}")
        begin = owned[0]
        result.launch_arrival = lines[begin].time
        result.launch_pin = lines[begin].pin
        data_from = lines[begin].time
    for line in lines[:begin]:
        if line.kind not in ("edge", "clock", "pin"):
            raise ReportError(f"line {line.number}: '{line.text}' inside the launch clock path")
    result.data_lines = lines[begin + 1:]
    for line in result.data_lines:
        if line.kind != "pin":
            raise ReportError(f"line {line.number}: '{line.text}' inside the data path")
    result.data_delay = path.arrival - data_from

    # Capture side: clock lines, then the checks
    required = path.required_lines
    at = 0
    while at < len(required) and required[at].kind in ("edge", "clock", "pin"):
        at += 1
    clock_lines = required[:at]
    if clock_lines and clock_lines[0].kind == "edge":
        result.capture_edge = clock_lines[0]
    pins = [line for line in clock_lines if line.kind == "pin"]
    if pins:
        result.capture_arrival = pins[-1].time
        result.capture_pin = pins[-1].pin
    elif clock_lines:
        result.capture_arrival = clock_lines[-1].time
    for line in required[at:]:
        if line.kind != "term":
            raise ReportError(f"line {line.number}: '{line.text}' after the capture clock path")
    result.required_terms = required[at:]

    if result.launch_edge and result.capture_edge and result.capture_arrival is not None:
        result.skew = ((result.capture_arrival - result.capture_edge.time)
                       - (result.launch_arrival - result.launch_edge.time))
    return result


def term_value(found, label):
    return sum(line.delay for line in found.required_terms if line.text == label)


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def limit(path, found):
    """One line on the largest consumer of the path's budget."""
    stages = [line for line in found.data_lines[:-1] if line.cell not in ("in", "out")]
    buffers = [line for line in stages if BUFFER.match(line.cell)]
    buffer_delay = sum(line.delay for line in buffers)
    largest = max(found.data_lines, key=lambda line: line.delay)
    skew = found.skew or 0.0
    ports = [path.start] if found.input_delay is not None else []
    ports += [found.endpoint_pin] if any(line.text == "output external delay" for line in found.required_terms) else []
    external = (found.input_delay or 0.0) + abs(term_value(found, "output external delay"))

    if path.side == "max":
        consumers = {
            f"logic delay ({found.data_delay - buffer_delay:.3f} ns in {counted(len(stages) - len(buffers), 'gate')})":
                found.data_delay - buffer_delay,
            f"buffered wire ({buffer_delay:.3f} ns in {counted(len(buffers), 'buffer')})": buffer_delay,
            f"clock skew ({skew:+.3f} ns, capture clock earlier than launch)": -skew,
        }
    else:
        hold_time = term_value(found, "library hold time") + term_value(found, "library removal time")
        consumers = {
            f"clock skew ({skew:+.3f} ns, capture clock later than launch)": skew,
            f"library hold time ({hold_time:.3f} ns)": hold_time,
            f"hold uncertainty ({term_value(found, 'clock uncertainty'):.3f} ns)": term_value(found, "clock uncertainty"),
        }
    if ports:
        consumers[f"external delay ({external:.3f} ns at {', '.join(literal(port) for port in ports)})"] = external
    verdict = max(consumers, key=consumers.get)

    text = (f"Limited by {verdict}. Data path {found.data_delay:.3f} ns in {counted(len(stages), 'stage')} "
            f"({buffer_delay:.3f} ns in buffers), largest ``{largest.pin}`` ({largest.cell}) {largest.delay:.3f} ns")
    if found.skew is None:
        return text + ", no capture clock."
    if verdict.startswith("clock skew"):
        return text + "."
    return text + f", clock skew {skew:+.3f} ns."


# ------------------------------------------------------------------------------
# Endpoint slacks from sign-off's own table
# ------------------------------------------------------------------------------

def endpoint_slacks(table, side):
    if not table.is_file():
        raise ReportError(f"missing {table}")
    worst = {}
    for number, text in enumerate(table.read_text().splitlines(), 1):
        fields = text.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7 or not NUMBER.match(fields[4]):
            raise ReportError(f"{table} line {number}: cannot read slack row")
        worst[fields[5]] = min(float(fields[4]), worst.get(fields[5], float("inf")))
    if not worst:
        raise ReportError(f"{table}: no {side} endpoint slack")
    return worst


def worst_paths(paths, side):
    chosen = {}
    for path in sorted((path for path in paths if path.side == side), key=lambda path: path.slack):
        pin = terms(path).endpoint_pin
        if pin not in chosen:
            chosen[pin] = path
    return list(chosen.values())


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------

def literal(name):
    return f"``{name}``"


def table(rows):
    heads = ("Term", "ns", "Where")
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    text = [".. table::", "", "   " + rule,
            "   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(),
            "   " + rule]
    for label, value, where in rows:
        text.append("   " + f"{label.ljust(widths[0])}  {value.rjust(widths[1])}  {where}".rstrip())
    text += ["   " + rule, ""]
    return text


def value(number):
    return f"{number:.4f}"


def path_rows(path, found):
    rows = []
    if found.launch_edge:
        rows.append(("Launch clock edge", value(found.launch_edge.time),
                     f"{literal(found.launch_edge.pin)} {found.launch_edge.cell}"))
    where = literal(found.launch_pin) if found.launch_pin else "clock source"
    if found.launch_pin and not found.launch_pin.startswith(path.start + "/"):
        where += " (reference pin)"
    rows.append(("Launch clock arrival", value(found.launch_arrival), where))
    if found.input_delay is not None:
        rows.append(("Input external delay", value(found.input_delay), literal(path.start)))
    rows.append(("Data path delay", value(found.data_delay), ""))
    rows.append(("Data arrival", value(path.arrival), literal(found.endpoint_pin)))
    if found.capture_edge:
        rows.append(("Capture clock edge", value(found.capture_edge.time),
                     f"{literal(found.capture_edge.pin)} {found.capture_edge.cell}"))
    if found.capture_arrival is not None:
        where = literal(found.capture_pin) if found.capture_pin else "clock source"
        if found.capture_pin and not found.capture_pin.startswith(path.end + "/"):
            where += " (reference pin)"
        rows.append(("Capture clock arrival", value(found.capture_arrival), where))
    for line in found.required_terms:
        label = line.text[0].upper() + line.text[1:]
        rows.append((label.replace("_", " "), value(line.delay), ""))
    for label, number in path.borrow.items():
        if label in ("library setup time", "max time borrow", "actual time borrow"):
            rows.append((f"Latch {label}", value(number), "time borrowing"))
    rows.append(("Data required", value(path.required), ""))
    rows.append(("Slack", value(path.slack), ""))
    return rows


def summary(paths, side, word):
    chosen = worst_paths(paths, side)[:COUNT]
    count = sum(1 for path in paths if path.side == side)
    pins = len({terms(path).endpoint_pin for path in paths if path.side == side})
    groups = ", ".join(sorted({path.group for path in paths if path.side == side}))
    sentence = f"The {word} report holds {count} paths to {pins} distinct endpoint pins in the path groups {groups}."
    if len(chosen) < COUNT:
        sentence += f" Only these {len(chosen)} are listed, because the report holds no others."
    text = [sentence, ""]

    for number, path in enumerate(chosen, 1):
        found = terms(path)
        text += [f"{word.capitalize()} path {number} runs from {literal(path.start)} to {literal(found.endpoint_pin)} "
                 f"(path group {path.group}, {path.end_kind}) with a slack of {path.slack:+.4f} ns.", ""]
        text += table(path_rows(path, found))
        text += [limit(path, found), ""]
    return chosen, text


def title(text, underline):
    return [text, underline * len(text), ""]


def signoff_excerpt(folder):
    text = [f"The paths below are taken from the sign-off reports in {literal(str(folder))}. "
            "Setup paths are at the slow corner and hold paths at the fast corner, and every time is in ns. "
            "Each check lists its three worst paths to distinct endpoint pins, and their slacks were "
            "compared with sign-off's slack of every endpoint at that corner. "
            "Clock skew is the capture clock's latency at its pin minus the launch clock's. "
            "The limit line names the largest consumer of the path's budget: logic delay, buffered wire, "
            "lost clock skew or external delay for setup, and clock skew, library hold time, "
            "uncertainty or external delay for hold.", ""]
    short = []
    for mode in MODES:
        text += title(f"Mode {mode}", "-")
        for word, corner, side in CHECKS:
            corner_folder = folder / "timing" / mode / corner
            report = corner_folder / f"{word}.rpt"
            chosen, body = summary(read_report(report), side, word)

            # The report keeps only a few paths per group, so hold it to the full endpoint table
            slacks = endpoint_slacks(corner_folder / "sta.tsv", side)
            lowest = sorted(slacks.values())[:len(chosen)]
            for path, expected in zip(chosen, lowest):
                pin = terms(path).endpoint_pin
                if pin not in slacks or abs(slacks[pin] - path.slack) > TOLERANCE:
                    raise ReportError(f"{report}: slack {path.slack:.4f} at {pin} is not the endpoint table's")
                if abs(path.slack - expected) > TOLERANCE:
                    raise ReportError(f"{report}: holds slack {path.slack:.4f} where the endpoint table's "
                                      f"next worst is {expected:.4f}")
            if len(chosen) < COUNT:
                short.append(f"{report} ({len(chosen)})")

            text += title(f"{word.capitalize()} in mode {mode} at {corner}", "~")
            text += body
    return text, short


def report_excerpt(report):
    paths = read_report(report)
    text = [f"The paths below are taken from {literal(str(report))}, and every time is in ns.", ""]
    short = []
    for word, _, side in CHECKS:
        if any(path.side == side for path in paths):
            chosen, body = summary(paths, side, word)
            text += body
            if len(chosen) < COUNT:
                short.append(f"{report} ({len(chosen)})")
    return text, short


# ------------------------------------------------------------------------------
# Excerpt
# ------------------------------------------------------------------------------

try:
    if args.report:
        lines, short = report_excerpt(Path(args.report))
    else:
        lines, short = signoff_excerpt(Path(args.signoff))
except ReportError as error:
    fail(str(error))

excerpt = "\n".join(lines).rstrip() + "\n"
if args.output:
    excerpt = ".. Generated by scripts/path_excerpts.py (make record-paths) from the sign-off run's reports; do not edit\n\n" + excerpt
    Path(args.output).write_text(excerpt)
    print(f"path excerpts: wrote {args.output}")
else:
    print(excerpt, end="")
for report in short:
    print(f"path excerpts: fewer than {COUNT} distinct endpoints in {report}", file=sys.stderr)
