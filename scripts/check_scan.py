#!/usr/bin/env python3
"""Shift random bits through every scan chain of a netlist and measure each chain."""
import argparse
import os
import re
import subprocess
import sys

CHAINS = 16
DOMAINS = ("clk", "reg_clk")
SIGNATURE = 64

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"scan {message} fail")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=root)
    if result.returncode != 0:
        fail(f"could not run {command[0]} (exit {result.returncode}, see {log})")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--work", default="build/checks/scan")
args = parser.parse_args()
netlist_path = os.path.abspath(args.netlist)
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)

# scan flops in the netlist
if not os.path.isfile(netlist_path):
    fail(f"netlist {args.netlist} missing")
with open(netlist_path) as netlist:
    text = netlist.read()
flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
if flops == 0:
    fail(f"no scan flop in {args.netlist}")
cycles = flops + 2 * SIGNATURE

# simulator
run(["scripts/cell_models.sh", f"{work}/cells"], f"{work}/cells.log")
run(["scripts/netlist_wrapper.py", netlist_path, "slc_slice", f"{work}/netlist.v"], f"{work}/wrapper.log")
threads = os.environ.get("THREADS", "4")
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--top-module", "scan_tb", "--Mdir", f"{work}/obj", "-o", "scan_sim", "-j", threads,
     f"{work}/cells/cells.v", f"{work}/cells/icg.v", "model/fakeram7_128x64.sv",
     "model/fakeram7_256x256.sv", f"{work}/netlist.v", "scripts/scan_tb.sv"],
    f"{work}/verilator.log")

# one shift run per domain, only that domain's clock pulsed
streams = {}
for domain in DOMAINS:
    log = f"{work}/shift_{domain}.log"
    run([f"{work}/obj/scan_sim", f"+cycles={cycles}", f"+domain={domain}", "+verilator+seed+7"], log)
    pairs = re.findall(r"^shift ([01]{16}) ([01]{16})$", open(log).read(), re.M)
    if len(pairs) != cycles:
        fail(f"{domain} run gave {len(pairs)} of {cycles} cycles (see {log})")
    streams[domain] = pairs


# A chain of length L shows the bit shifted in before edge k after edge k+L-1,
# inverted when it passes an odd number of inverting stages.
def measure(pairs, chain):
    bit = CHAINS - 1 - chain
    shifted_in = "".join(pair[0][bit] for pair in pairs)
    shifted_out = "".join(pair[1][bit] for pair in pairs)
    for inverted in (False, True):
        expected = shifted_in.translate(str.maketrans("01", "10")) if inverted else shifted_in
        at = shifted_out.find(expected[:SIGNATURE])
        if at < 0:
            continue
        length = at + 1
        if shifted_out[at:] == expected[:len(shifted_out) - at]:
            return length, inverted
    return None


lengths = {}
problems = []
for chain in range(CHAINS):
    found = [(domain, measure(streams[domain], chain)) for domain in DOMAINS]
    found = [(domain, result) for domain, result in found if result]
    if len(found) != 1:
        problems.append(f"chain {chain} shifts in {len(found)} domains")
        continue
    domain, (length, inverted) = found[0]
    lengths[chain] = length
    print(f"chain {chain:2d} {domain:7s} length {length:5d} {'inverting' if inverted else 'true'}")

on_chains = sum(lengths.values())
if on_chains != flops:
    problems.append(f"{on_chains} flops on chains, netlist has {flops}")
for problem in problems:
    print(problem)
figure = f"scan chains {len(lengths)} of {CHAINS}, {on_chains} of {flops} scan flops shifted"
if lengths:
    figure += f", lengths {min(lengths.values())} to {max(lengths.values())}"
print(f"{figure} {'fail' if problems else 'pass'}")
sys.exit(1 if problems else 0)
