#!/usr/bin/env python3
"""Table of the Liberty models' port figures beside the port budgets, for the integration notes."""

import argparse
import fnmatch
import sys
from pathlib import Path

# Port groups of each level in the order of the table, with the budgets of its flow SDC (ps, max and min)
INTERFACES = {
    "dnr_lane": [
        ("Window in", "input", "in_*", (425.5, 0), ["in_row[0]", "in_row[79]", "in_threshold[0]", "in_valid", "in_first"]),
        ("Reset", "input", "rst_n", (425.5, 0), ["rst_n"]),
        ("Weighted rows out", "output", "out_*", (425.5, 0), ["out_wx[0]", "out_wx[151]", "out_weight[0]", "out_valid"]),
        ("Count out", "output", "count*", (425.5, 0), ["count[0]", "count_done"]),
    ],
    "dnr3": [
        ("Pixel in", "input", "s_axis_pix_*", (320, 0), ["s_axis_pix_tdata[0]", "s_axis_pix_tdata[79]", "s_axis_pix_tvalid"]),
        ("Pixel in", "output", "s_axis_pix_*", (355, 0), ["s_axis_pix_tready"]),
        ("QP in", "input", "s_axis_qp_*", (320, 0), ["s_axis_qp_tdata[0]", "s_axis_qp_tvalid"]),
        ("QP in", "output", "s_axis_qp_*", (355, 0), ["s_axis_qp_tready"]),
        ("Pixel out", "output", "m_axis_pix_*", (355, 0), ["m_axis_pix_tdata[0]", "m_axis_pix_tvalid"]),
        ("Pixel out", "input", "m_axis_pix_*", (320, 0), ["m_axis_pix_tready"]),
        ("AXI4-Lite", "input", "s_axil_*", (710, 0), ["s_axil_awaddr[2]", "s_axil_wdata[0]", "s_axil_arvalid"]),
        ("AXI4-Lite", "output", "s_axil_*", (710, 0), ["s_axil_rdata[0]", "s_axil_rvalid", "s_axil_awready"]),
        ("Interrupt", "output", "irq", (710, 0), ["irq"]),
        ("Core reset", "input", "core_rst_n", (320, 0), ["core_rst_n"]),
        ("Register reset", "input", "cfg_rst_n", (710, 0), ["cfg_rst_n"]),
    ],
}
CORNERS = ["SS", "TT", "FF"]
# A model may read a port's slack at most this much better than the routed layout (ps).
OPTIMISM = 2.0


def read_tsv(path, width):
    if not path.is_file():
        sys.exit(f"liberty_table: {path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != width:
            sys.exit(f"liberty_table: {path}:{number} has {len(fields)} fields, not {width}")
        rows.append(fields)
    if not rows:
        sys.exit(f"liberty_table: {path} is empty")
    return rows


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--level", required=True, choices=sorted(INTERFACES))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--checks", default="liberty_check")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # model[corner][(port, check)] = (direction, figure, slack)
    # routed[corner][port] = ((setup, credit), (hold, credit))
    model = {}
    routed = {}
    for corner in CORNERS:
        model[corner] = {(port, check): (direction, number(figure), number(slack))
                         for port, direction, check, _, figure, slack
                         in read_tsv(args.views / f"{args.checks}_{corner}.tsv", 6)}
        routed[corner] = {port: ((number(setup), number(setup_credit)), (number(hold), number(hold_credit)))
                          for port, _, setup, setup_credit, hold, hold_credit
                          in read_tsv(args.views / f"ports_{args.mode}_{corner}.tsv", 6)}

    # Every port and check, not only the rows of the table
    failures = []
    summary = []
    for corner in CORNERS:
        worst = None
        uncredited = 0.0
        count = 0
        for (port, check), (direction, _, slack) in sorted(model[corner].items()):
            pair = routed[corner].get(port)
            flat, credit = pair[0 if check == "setup" else 1] if pair else (None, None)
            if flat is None:
                continue
            if slack is None:
                failures.append(f"{port} {check} at {corner}: timed on the routed layout, not against the model")
                continue
            count += 1
            optimism = slack - flat
            if worst is None or optimism > worst[0]:
                worst = (optimism, port, check)
            if optimism > OPTIMISM:
                failures.append(f"{port} {check} at {corner}: model slack {slack:.1f} ps, routed {flat:.1f} ps")
            if direction == "output":
                uncredited = max(uncredited, abs(slack - (flat - (credit or 0.0))))
        if worst is None:
            sys.exit(f"liberty_table: no port is timed at {corner} on both sides")
        summary.append(f"At {corner} the model reads {count} port checks at most {worst[0]:.1f} ps better than the "
                       f"routed layout ({worst[1]} {worst[2]}). At the outputs, without the routed credit for "
                       f"the clock path shared with the reference register, the two differ by at most "
                       f"{uncredited:.1f} ps.")

    rows = []
    findings = []
    for interface, direction, pattern, budget, named in INTERFACES[args.level]:
        ports = sorted({port for port, _ in model["SS"]
                        if fnmatch.fnmatchcase(port, pattern) and model["SS"][(port, "setup")][0] == direction})
        if not ports:
            sys.exit(f"liberty_table: the model has no {direction} matching {pattern}")
        for port in named:
            if port not in ports:
                sys.exit(f"liberty_table: the model has no {direction} {port}")
        # The worst port of the group at either check joins the named ones.
        chosen = list(named)
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            timed = [port for port in ports if model[corner][(port, check)][2] is not None]
            if timed:
                worst = min(timed, key=lambda port: model[corner][(port, check)][2])
                if worst not in chosen:
                    chosen.append(worst)
        for port in chosen:
            for index, check in enumerate(("setup", "hold")):
                cells = [interface, port, check if direction == "input" else ("output late" if index == 0 else "output early"),
                         str(budget[index])]
                for corner in CORNERS:
                    _, figure, slack = model[corner][(port, check)]
                    flat = routed[corner].get(port, ((None, None), (None, None)))[index][0]
                    cells += [format_ps(figure), format_ps(slack), format_ps(flat)]
                    if slack is not None and slack < 0:
                        findings.append(f"{port} {check} at {corner}: {slack:.1f} ps against the model")
                rows.append(cells)

    header = ["Interface", "Port", "Check", "Budget"]
    for corner in CORNERS:
        header += [f"{corner} model", f"{corner} slack", f"{corner} routed"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    lines.append("")
    lines += summary
    lines.append("")
    if failures:
        lines.append(f"Checks where the model is more than {OPTIMISM:g} ps optimistic or holds no arc:")
        lines.append("")
        lines += [f"- {failure}" for failure in failures]
        lines.append("")
    if findings:
        lines.append("Rows with negative slack against the model:")
        lines.append("")
        lines += [f"- {finding}" for finding in findings]
    else:
        lines.append("Every row has positive slack against the model.")
    args.out.write_text("\n".join(lines) + "\n")
    if failures:
        sys.exit(f"liberty_table: {len(failures)} port checks fail, listed in {args.out}")


def format_ps(value):
    return "-" if value is None else f"{value:.1f}"


if __name__ == "__main__":
    main()
