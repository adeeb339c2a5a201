"""Write the SRAM clock table document from the clock report's SS and FF tables."""

import argparse
import re
import sys
import textwrap

# report columns, in the order of the report's table
COLUMNS = [
    "SRAM clock pin", "arrival", "launch flops", "launch arrival", "lead", "capture flops",
    "capture arrival", "setup in", "hold in", "setup out", "hold out",
]
HEADER = re.compile(r"SRAM clock pin\s+arrival\s+launch\s+arrival\s+lead\s+capture\s+arrival\s+setup\s+hold\s+setup\s+hold\s*$")
SUBHEADER = re.compile(r"\s+flops\s+flops\s+in\s+in\s+out\s+out\s*$")
NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(r"(\S+)" + (r"\s+(-|" + NUMBER + r")") * 10 + r"\s*$")

# the clock gate table that follows, one row for each clock pin
GATE_COLUMNS = ["SRAM clock pin", "gate", "gate arrival", "gate delay", "gated net", "tree net", "enable setup", "enable hold"]
GATE_HEADER = re.compile(r"SRAM clock pin\s+gate\s+arrival\s+delay\s+gated\s+tree\s+enable\s+enable\s*$")
GATE_SUBHEADER = re.compile(r"\s+net\s+net\s+setup\s+hold\s*$")
GATE_ROW = re.compile(r"(\S+)\s+(ICG\S+)" + (r"\s+(-|" + NUMBER + r")") * 6 + r"\s*$")

# The write port of a staging register file drives no outputs, so only its
# capture columns may be empty.
OUTPUT_COLUMNS = {"capture flops", "capture arrival", "setup out", "hold out"}

# Figures that involve the SRAM's own timing views, which are typical only.
ESTIMATE_COLUMNS = {"arrival", "lead", "setup in", "hold in", "setup out", "hold out"}


def expected_pins():
    pins = {}
    for slice_index in range(5):
        for bank in range(4):
            name = f"u_sched.g_slice[{slice_index}].u_slice.g_bank[{bank}].u_sram.u_macro"
            pins[name + "/clk"] = ("tile cache", f"slice {slice_index}, bank {bank}", "clk")
    for index in range(2):
        name = f"u_axi_rd.u_hdr_cache.g_sram[{index}].u_sram.u_macro"
        pins[name + "/clk"] = ("header cache", f"SRAM {index}", "clk")
    for lane in range(2):
        name = f"u_stage.g_lane[{lane}].u_regfile.u_macro"
        pins[name + "/rclk"] = ("staging", f"lane {lane}", "rclk")
        pins[name + "/wclk"] = ("staging", f"lane {lane}", "wclk")
    return pins


def read_report(path, corner):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        sys.exit(f"sram table doc: {error}")

    def fail(message):
        sys.exit(f"sram table doc: {path}: {message}")

    if not lines or f"at the {corner} corner" not in lines[0]:
        fail(f"first line does not name the {corner} corner")
    layout = None
    verdict = None
    rows = {}
    gates = {}
    header_seen = False
    subheader_seen = False
    gate_header_seen = False
    gate_subheader_seen = False
    section = None
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("layout "):
            layout = line.split(None, 1)[1].strip()
        elif HEADER.match(line):
            header_seen = True
        elif header_seen and not subheader_seen and SUBHEADER.match(line):
            subheader_seen = True
            section = "pins"
        elif GATE_HEADER.match(line):
            gate_header_seen = True
        elif gate_header_seen and not gate_subheader_seen and GATE_SUBHEADER.match(line):
            gate_subheader_seen = True
            section = "gates"
        elif line.startswith("sram_slack "):
            verdict = line.split()[1]
        elif not line.strip():
            if section == "pins":
                section = None
        elif section == "pins" and verdict is None:
            match = ROW.match(line)
            if not match:
                fail(f"line {number} is not a table row: {line.strip()}")
            pin = match.group(1).replace("\\", "")
            if pin in rows:
                fail(f"{pin} appears twice")
            rows[pin] = dict(zip(COLUMNS, [pin] + list(match.groups()[1:])))
        elif section == "gates" and verdict is None:
            match = GATE_ROW.match(line)
            if not match:
                fail(f"line {number} is not a gate table row: {line.strip()}")
            pin = match.group(1).replace("\\", "")
            if pin in gates:
                fail(f"{pin} appears twice in the gate table")
            gates[pin] = dict(zip(GATE_COLUMNS, [pin] + list(match.groups()[1:])))
    if layout is None:
        fail("no layout line")
    if not header_seen or not subheader_seen:
        fail("column headings missing or changed")
    if not gate_header_seen or not gate_subheader_seen:
        fail("clock gate table headings missing or changed")
    if set(gates) != set(rows):
        fail("the clock gate table and the pin table name different clock pins")
    for pin, gate in gates.items():
        for column in GATE_COLUMNS[2:]:
            if gate[column] == "-":
                fail(f"{pin} has no {column} figure")
    if verdict not in ("pass", "FAIL"):
        fail("no sram_slack verdict line")

    pins = expected_pins()
    missing = [pin for pin in pins if pin not in rows]
    if missing:
        fail("missing clock pins: " + ", ".join(missing))
    unknown = [pin for pin in rows if pin not in pins]
    if unknown:
        fail("unknown clock pins: " + ", ".join(unknown))
    for pin, row in rows.items():
        write_port = pins[pin][2] == "wclk"
        for column in COLUMNS[1:]:
            empty = row[column] == "-"
            if empty and not (write_port and column in OUTPUT_COLUMNS):
                fail(f"{pin} has no {column} figure")
            if not empty and write_port and column in OUTPUT_COLUMNS:
                fail(f"{pin} is a write port but has a {column} figure")
    return layout, verdict, rows, gates


def cell(row, column):
    value = row[column]
    if value == "-":
        return "n/a"
    if column in ESTIMATE_COLUMNS:
        return f"*{value}*"
    return value


def table(rows, title):
    headings = [
        "Unit", "Macro", "Pin", "SRAM arrival", "Launch flops", "Launch arrival", "Lead",
        "Capture flops", "Capture arrival", "Setup in", "Hold in", "Setup out", "Hold out",
    ]
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "",
    ]
    for index, heading in enumerate(headings):
        lines.append(("   * - " if index == 0 else "     - ") + heading)
    pins = expected_pins()
    for pin in pins:
        unit, macro, port = pins[pin]
        row = rows[pin]
        values = [unit, macro, port] + [cell(row, column) for column in COLUMNS[1:]]
        for index, value in enumerate(values):
            lines.append(("   * - " if index == 0 else "     - ") + value)
    return lines


def gate_table(slow_gates, fast_gates, title):
    headings = [
        "Unit", "Macro", "Pin", "Gate", "Gate clock arrival, SS", "Gate delay, SS", "Gate delay, FF",
        "Gated net", "Tree net", "Enable setup, SS", "Enable hold, FF",
    ]
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "",
    ]
    for index, heading in enumerate(headings):
        lines.append(("   * - " if index == 0 else "     - ") + heading)
    pins = expected_pins()
    for pin in pins:
        unit, macro, port = pins[pin]
        slow = slow_gates[pin]
        fast = fast_gates[pin]
        values = [
            unit, macro, port, slow["gate"].replace("_ASAP7_75t_", " "), slow["gate arrival"],
            f"*{slow['gate delay']}*", f"*{fast['gate delay']}*", slow["gated net"], slow["tree net"],
            slow["enable setup"], fast["enable hold"],
        ]
        for index, value in enumerate(values):
            lines.append(("   * - " if index == 0 else "     - ") + value)
    return lines


def gate_summary(slow_gates, fast_gates):
    delays = [float(gate["gate delay"]) for gate in slow_gates.values()]
    setup = min((float(gate["enable setup"]), pin) for pin, gate in slow_gates.items())
    hold = min((float(gate["enable hold"]), pin) for pin, gate in fast_gates.items())
    pins = expected_pins()

    def where(pair):
        value, pin = pair
        unit, macro, port = pins[pin]
        return f"{value:.1f} ps ({unit} {macro}, {port})"

    return (
        f"The gates take {min(delays):.1f} to {max(delays):.1f} ps from their clock pin to the SRAM's at SS "
        f"(estimates, since the SRAM pin's load comes from its abstract view). The worst enable slack at "
        f"the gates is {where(setup)} for setup at SS and {where(hold)} for hold at FF."
    )


def summary(rows, corner_name):
    leads = [float(row["lead"]) for row in rows.values()]
    worst = {}
    for column in ("setup in", "hold in", "setup out", "hold out"):
        values = [(float(row[column]), pin) for pin, row in rows.items() if row[column] != "-"]
        worst[column] = min(values)
    pins = expected_pins()

    def where(column):
        value, pin = worst[column]
        unit, macro, port = pins[pin]
        return f"{value:.1f} ps ({unit} {macro}, {port})"

    return (
        f"At {corner_name} the SRAM clock pins lead their launching flops by {min(leads):.1f} to "
        f"{max(leads):.1f} ps, {sum(leads) / len(leads):.1f} ps on average (estimates). The worst slacks, "
        f"all of them estimates, are "
        f"{where('setup in')} for setup and {where('hold in')} for hold into the SRAMs, and "
        f"{where('setup out')} for setup and {where('hold out')} for hold out of them."
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="SRAM table of the clock report at SS")
    parser.add_argument("--fast", required=True, help="SRAM table of the clock report at FF")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        sys.exit(f"sram table doc: '{args.commit}' is not a commit")

    slow_layout, slow_verdict, slow_rows, slow_gates = read_report(args.slow, "slow")
    fast_layout, fast_verdict, fast_rows, fast_gates = read_report(args.fast, "fast")
    if slow_layout != fast_layout:
        sys.exit(f"sram table doc: the corners come from different layouts, {slow_layout} and {fast_layout}")

    if slow_verdict == fast_verdict == "pass":
        outcome = "Every SRAM path meets setup and hold at both corners (estimates)."
    else:
        verdicts = {"pass": "meets", "FAIL": "misses"}
        outcome = (
            f"The SRAM paths as a whole {verdicts[slow_verdict]} setup and hold at SS and "
            f"{verdicts[fast_verdict]} them at FF (estimates)."
        )
    title = "SRAM clock table"
    text = [
        title,
        "=" * len(title),
        "",
        ".. Generated by scripts/sram_table_doc.py (make sram-table-doc), do not edit.",
        "",
        "Every SRAM clock pin is driven by a clock gate of its own, enabled by the port's enable, sized",
        "to drive the pin alone and hung from the ungated clock tree at the point that brings the pin",
        "about 28 ps ahead of the flops that launch the SRAM's inputs. The lead",
        "helps the hold time of the SRAM inputs and the read path out of the SRAMs. The tables below give,",
        "for each of the 24 macros, the clock arrival at its clock pin against the flops that launch its",
        "inputs and the flops that capture its outputs, with the worst setup and hold slack in each",
        "direction. A staging register file has two clock pins, rclk for its read port and wclk for its",
        "write port, and each has a row of its own. The write port drives no outputs, so its capture",
        "columns are empty (n/a).",
        "",
        "Arrivals are in ps, each the mean of the early and late arrival with derates. The launch and",
        "capture arrivals are means over all launching or capturing flops, whose number stands beside",
        "them. Lead is the launch arrival less the SRAM arrival. The SRAMs have abstract timing views",
        "at the typical corner only, which the timer uses at SS and FF as well. Every figure that rests",
        "on them (the SRAM's own arrival, the lead and the four slacks) is an estimate and is set in",
        "italics.",
        "",
    ]
    text += textwrap.wrap(
        f"This file is generated by scripts/sram_table_doc.py (``make sram-table-doc``) from the SRAM "
        f"tables of ``make clock-report`` on the routed layout {slow_layout} of commit {args.commit}. "
        + outcome,
        width=100,
    )
    text += [
        "",
        "Slow corner (SS)",
        "----------------",
        "",
    ]
    text += textwrap.wrap(summary(slow_rows, "SS"), width=100)
    text.append("")
    text += table(slow_rows, "Clock arrival and slack at SS (ps)")
    text += [
        "",
        "Fast corner (FF)",
        "----------------",
        "",
    ]
    text += textwrap.wrap(summary(fast_rows, "FF"), width=100)
    text.append("")
    text += table(fast_rows, "Clock arrival and slack at FF (ps)")
    text += [
        "",
        "Clock gates",
        "-----------",
        "",
    ]
    text += textwrap.wrap(
        "Each gate latches its port's enable at its own clock pin, earlier than the SRAM's pin by the "
        "gate's delay. The gated net runs from the gate to the SRAM's clock pin, and the tree net from "
        "the tree buffer that drives the gate to the gate. Both are given as pin-to-pin distances in um. "
        + gate_summary(slow_gates, fast_gates),
        width=100,
    )
    text.append("")
    text += gate_table(slow_gates, fast_gates, "Clock gates of the SRAM clock pins (ps, um)")
    text.append("")

    with open(args.output, "w") as output:
        output.write("\n".join(text))
    print(f"sram table doc: {args.output}, {len(slow_rows)} clock pins at SS and FF, layout {slow_layout}, commit {args.commit}")


if __name__ == "__main__":
    main()
