#!/usr/bin/env python3
"""Writes an eqcheck job folder for one netlist against the RTL reference."""
import argparse
import os
import re
import shutil


def drop_ports(text, ports):
    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        name = re.escape(port)
        header = re.sub(rf",\s*{name}\b|\b{name}\s*,", "", header, count=1)
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{name}\s*;", r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output {port} in the netlist")
    return header + body


def listing(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--reference", help="RTL reference from gatesyn ref")
parser.add_argument("--golden-netlist", help="a proved netlist in place of the RTL reference")
parser.add_argument("--hints")
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="hamadan_fde")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=3600)
args = parser.parse_args()
if bool(args.reference) == bool(args.golden_netlist):
    parser.error("give either --reference or --golden-netlist")

# eqcheck refuses links and inputs beside the job, so the copies go one folder down
# in the real path
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

with open(args.netlist) as source, open(os.path.join(inputs, "net.v"), "w") as copy:
    copy.write(drop_ports(source.read(), args.remove_port))
if args.reference:
    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(args.hints, os.path.join(inputs, "hints"))
else:
    with open(args.golden_netlist) as source, open(os.path.join(inputs, "golden.v"), "w") as copy:
        copy.write(drop_ports(source.read(), args.remove_port))
libraries = []
for library in args.lib:
    shutil.copy(library, inputs)
    libraries.append("in/" + os.path.basename(library))

constants = ", ".join(item.replace("=", ": ") for item in args.constant)
common = f"""verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: {listing(libraries)}
clock: {listing(args.clock)}
control_rule: off
constants: {{{constants}}}
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: report.json
log_file: eqcheck.log
"""
if args.reference:
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
mode: replace
coarse_cells: true
golden_x: dont_care
hints: ['in/hints']
""" + common
else:
    # The layout keeps the synthesized registers, so they are paired one to one.
    job = f"""input_paths: ['in/golden.v', 'in/net.v']
registers: paired
""" + common
with open(os.path.join(work, "job.yaml"), "w") as handle:
    handle.write(job)
print(work)
