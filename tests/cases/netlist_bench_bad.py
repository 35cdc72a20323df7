#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The output port's driving cell keeps its pin on a new, unread wire, and the port is tied
# to a constant, so that the netlist stays complete for the simulator.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--module", default="arb_tile")
parser.add_argument("--port", required=True, help="one bit of an output port, as egr_data[0]")
parser.add_argument("--value", choices="01", default="0")
args = parser.parse_args()

text = Path(args.source).read_text()
start = re.search(rf"^module {args.module}\b", text, flags=re.M)
if not start:
    sys.exit(f"netlist_bench_bad: no module {args.module} in {args.source}")
end = text.index("endmodule", start.start())
body = text[start.start():end]

pin = f"({args.port})"
if body.count(pin) != 1:
    sys.exit(f"netlist_bench_bad: {args.port} is connected {body.count(pin)} times in {args.module}, not once")
body = body.replace(pin, "(netlist_bench_cut)")
first_wire = body.index("\n wire ")
body = (body[:first_wire] + "\n wire netlist_bench_cut;" + body[first_wire:]
        + f" assign {args.port} = 1'b{args.value};\n")

Path(args.target).parent.mkdir(parents=True, exist_ok=True)
Path(args.target).write_text(text[:start.start()] + body + text[end:])
print(f"netlist_bench_bad: {args.target} with {args.module} port {args.port} tied to {args.value}")
