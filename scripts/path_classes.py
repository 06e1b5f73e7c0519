#!/usr/bin/env python3
"""Failing late paths of a stage, by path class and unit.

Reads the TSV tables that flow/failing_paths.tcl writes (report_failing_paths -bits, one
line for each failing end, one table for each mode and corner) and prints, for each table,
the failing ends grouped by class: register to register by start and end unit, macro
paths, each port group's input and output paths, and clock crossings. For the worst path
of each class it names what costs most: logic (cells), wire (wire and buffers) or skew
(a capture clock earlier than the launch clock).

A table that is missing, empty of its header or holds a line that does not parse stops
the script with an error: it never reads as no failing path.
"""
import csv
import os
import re
import sys

COLUMNS = ("register", "end", "start_register", "start", "check", "launch_clock", "capture_clock",
           "scene", "slack", "skew", "launch", "logic", "buffer", "wire", "gates")

# Port groups of the specification's port budgets
PORT_GROUPS = (
    ("requests in", re.compile(r"^(req_valid|req_op|req_port|req_tag|req_addr|req_delta|req_mask|fill_credit|wt_credit)\b")),
    ("scheduler out", re.compile(r"^(req_ready|fill_valid|fill_port|fill_tag|fill_addr|wt_valid|wt_addr|wt_data)\b")),
    ("write-data in", re.compile(r"^wdb_in\b")),
    ("write-data out", re.compile(r"^wdb_out\b")),
    ("decoder out", re.compile(r"^dec_")),
    ("read port A in", re.compile(r"^rd_a_")),
    ("read port B in", re.compile(r"^rd_b_")),
    ("scan", re.compile(r"^scan_")),
    ("reset", re.compile(r"_rst_n$")),
)
# Macro instances: the symbol banks and the tag memories
MACRO = re.compile(r"(^|\.)(bank|mem|ram|g_bank|g_tag)[^.]*\.(u_)?(ram|mem|macro)|fakeram|fakeregfile|\.u_ram$|\.ram$")


def port_group(name):
    base = re.sub(r"\[.*$", "", name)
    for group, pattern in PORT_GROUPS:
        if pattern.search(base):
            return group
    return None


def unit(name):
    """The unit of a register or pin: its first level of hierarchy, or the top."""
    head = name.split("/")[0]
    if "." in head:
        return head.split(".")[0]
    return "chiffchaff"


def is_port(name):
    return "/" not in name and "." not in name and port_group(name) is not None


def classify(row):
    start, end = row["start"], row["end"]
    if row["launch_clock"] and row["capture_clock"] and row["launch_clock"] != row["capture_clock"]:
        return "crossing %s to %s" % (row["launch_clock"], row["capture_clock"])
    if is_port(start):
        return "input %s" % port_group(start)
    if is_port(end):
        return "output %s" % port_group(end)
    if MACRO.search(start) or MACRO.search(end):
        return "macro %s to %s" % (unit(start), unit(end))
    return "register %s to %s" % (unit(row["start_register"] or start), unit(row["register"] or end))


def cost(row):
    logic = float(row["logic"])
    wire = float(row["wire"]) + float(row["buffer"])
    skew = max(0.0, -float(row["skew"]))
    parts = {"logic": logic, "wire": wire, "skew": skew}
    return max(parts, key=parts.get), logic, wire, skew


def read_table(path):
    if not os.path.isfile(path):
        sys.exit("path_classes: %s is missing" % path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        try:
            header = next(reader)
        except StopIteration:
            sys.exit("path_classes: %s has no header" % path)
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            sys.exit("path_classes: %s lacks columns %s" % (path, ", ".join(missing)))
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                sys.exit("path_classes: %s line %d has %d fields, not %d" % (path, number, len(fields), len(header)))
            row = dict(zip(header, fields))
            try:
                for column in ("slack", "skew", "launch", "logic", "buffer", "wire"):
                    float(row[column])
            except ValueError:
                sys.exit("path_classes: %s line %d: a figure does not parse" % (path, number))
            rows.append(row)
    return rows


def main(paths):
    if not paths:
        sys.exit("usage: path_classes.py failing_MODE_CORNER.tsv ...")
    for path in paths:
        name = os.path.basename(path)
        match = re.match(r"failing_(\w+?)_(\w+)\.tsv$", name)
        label = "%s %s" % match.groups() if match else name
        rows = read_table(path)
        print("%s: %d ends below the slack limit of the run (0 ps unless SLACK_MAX is set)" % (label, len(rows)))
        classes = {}
        for row in rows:
            classes.setdefault(classify(row), []).append(row)
        order = sorted(classes.items(), key=lambda item: min(float(r["slack"]) for r in item[1]))
        if order:
            print("  %-44s %5s %8s %8s  %-5s %7s %7s %7s  %s" % (
                "class", "ends", "worst", "TNS", "cost", "logic", "wire", "skew", "worst path"))
        for klass, members in order:
            worst = min(members, key=lambda r: float(r["slack"]))
            tns = sum(float(r["slack"]) for r in members)
            kind, logic, wire, skew = cost(worst)
            print("  %-44s %5d %8.1f %8.1f  %-5s %7.1f %7.1f %7.1f  %s -> %s (%s gates)" % (
                klass, len(members), float(worst["slack"]), tns, kind, logic, wire, skew,
                worst["start"], worst["end"], worst["gates"]))
        units = {}
        for row in rows:
            units.setdefault(unit(row["register"] or row["end"]), []).append(float(row["slack"]))
        if units:
            print("  by end unit: " + ", ".join("%s %d (worst %.1f)" % (u, len(s), min(s))
                                                for u, s in sorted(units.items(), key=lambda i: min(i[1]))))


if __name__ == "__main__":
    main(sys.argv[1:])
