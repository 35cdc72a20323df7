#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import scan_shift

# One flop of chain 0 loses scan_en, which only the shift can find, and one scan input of
# chain 1 is tied low, which the trace finds.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
modules = scan_shift.Parser(text).modules()
chains = scan_shift.trace_all(modules, "arb_tile")["arb_tile"]


def edit(text, instance, pin, value):
    start = re.compile(r"\s\\?" + re.escape(instance) + r"\s*\(").search(text)
    if not start:
        sys.exit(f"scan_chain_broken: {instance} not found")
    end = text.index(";", start.end())
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", text[start.end():end])
    if count != 1:
        sys.exit(f"scan_chain_broken: {instance} has no pin {pin}")
    print(f"scan_chain_broken: {instance} pin {pin} tied to {value}")
    return text[:start.end()] + body + text[end:]


for chain, pin in ((chains[0], "SE"), (chains[1], "SI")):
    if chain.broken or chain.length < 3:
        sys.exit(f"scan_chain_broken: chain {chain.index} of {source} is no good start")
    text = edit(text, chain.flops[chain.length // 2], pin, "1'b0")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
