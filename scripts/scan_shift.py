#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import os
import re
import sys
import time

import gate_sim
import netlist as netlist_reader

CHAINS = 16
HARNESS = "tests/scan_harness.sv"
HARNESS_TOP = "scan_harness"
PATTERN_BITS = 512
TIMEOUT_S = 600


def trace_chain(design, chain):
    """Follow scan_out back to scan_in; return (flops from scan_in, inverted, problem)."""
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    for _ in range(len(design.instances) + 1):
        if net.startswith("1'b"):
            return flops[::-1], inverted, f"a constant {net} feeds {flops[-1] if flops else 'scan_out'}"
        driver = design.driver.get(net)
        if driver is None:
            return flops[::-1], inverted, f"net {net} has no driver"
        kind, source, pin = driver
        if kind == "port":
            if source != f"scan_in[{chain}]":
                return flops[::-1], inverted, f"the chain starts at port {source}"
            return flops[::-1], inverted, None
        if kind == "assign":
            net = source
            continue
        instance = source
        if design.is_flop(instance) and "SCD" in instance.pins:
            flops.append(instance.name)
            inverted ^= pin == "Q_N"
            net = instance.pins["SCD"]
        elif design.is_buffer(instance):
            inverted ^= design.inverts(instance)
            net = instance.pins[design.inputs_of(instance)[0]]
        else:
            return flops[::-1], inverted, f"net {net} is driven by {instance.master} {instance.name}"
    return flops[::-1], inverted, "the chain loops"


def measured_length(sent, seen):
    """Return (length, inverted) of the shortest delay at which seen repeats sent, or None."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for length in range(1, len(sent) - PATTERN_BITS + 1):
        tail = seen[length:]
        if tail == sent[:len(sent) - length]:
            return length, False
        if tail == flipped[:len(sent) - length]:
            return length, True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cut-chain", type=int, metavar="CHAIN",
                        help="tie the scan input of the middle flop of this chain to 0 before the run")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    failures = []

    try:
        inputs = gate_sim.fingerprint([args.netlist])
        design = netlist_reader.load(args.netlist, args.lef)
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"FAIL  cannot read the netlist: {error}")
        return 1

    # Trace the chains in the netlist
    print("tracing the chains in the netlist", flush=True)
    expected = {}
    on_chains = set()
    for chain in range(CHAINS):
        flops, inverted, problem = trace_chain(design, chain)
        on_chains.update(flops)
        if problem:
            failures.append(f"chain {chain}: {problem}")
            print(f"  chain {chain:2d}: broken after {len(flops)} flops, {problem}")
            continue
        expected[chain] = (len(flops), inverted)
        print(f"  chain {chain:2d}: {len(flops)} flops{', inverted' if inverted else ''}")
    flops = [instance.name for instance in design.instances.values() if design.is_flop(instance)]
    # Spare flops of the base layers are on no chain by design, whether idle or
    # taken by a metal fix
    spares = [name for name in flops if netlist_reader.SPARE.match(name) and name not in on_chains]
    in_use = [name for name in spares if not design.is_idle_spare(design.instances[name])]
    flops = [name for name in flops if name not in spares]
    off_chains = [name for name in flops if name not in on_chains]
    print(f"  {len(on_chains)} of {len(flops)} flops are on a chain")
    print(f"  {len(spares)} spare flops are on no chain, {len(in_use)} of them in use"
          + (f": {', '.join(in_use)}" if in_use else ""))
    if off_chains:
        failures.append(f"{len(off_chains)} flops are on no chain, such as {off_chains[0]}")

    # Cut a chain on request
    simulated = args.netlist
    if args.cut_chain is not None:
        chain_flops, _, _ = trace_chain(design, args.cut_chain)
        if not chain_flops:
            print(f"FAIL  chain {args.cut_chain} has no flop to cut")
            return 1
        victim = chain_flops[len(chain_flops) // 2]
        simulated = os.path.join(args.work, "cut_netlist.v")
        with open(simulated, "w") as file:
            file.write(design.rewritten({victim: {"SCD": "1'b0"}}))
        print(f"cut chain {args.cut_chain} at {victim}, position {len(chain_flops) // 2}, into {simulated}")

    # Shift the pattern
    longest = max([length for length, _ in expected.values()] + [len(flops) // CHAINS])
    cycles = longest + PATTERN_BITS + 16
    print(f"simulating {cycles} shift cycles at 50 ns", flush=True)
    try:
        sources = gate_sim.prepare_models(args.cell_models, args.sram_models,
                                          os.path.join(args.work, "models")) + [simulated, HARNESS]
        status = gate_sim.run(
            gate_sim.command(HARNESS_TOP, sources, os.path.join(args.work, "cache"), args.threads,
                             plusargs=[f"+cycles={cycles}"]),
            os.path.join(args.work, "shift.log"), TIMEOUT_S, "scan shift", quiet=r"^CHAIN ")
        gate_sim.check_unchanged(inputs)
    except gate_sim.SimulationError as error:
        print(f"FAIL  {error}")
        return 1
    log = open(os.path.join(args.work, "shift.log")).read()
    sent = dict((int(chain), bits) for chain, bits in re.findall(r"^CHAIN (\d+) SENT (\S+)$", log, re.M))
    seen = dict((int(chain), bits) for chain, bits in re.findall(r"^CHAIN (\d+) SEEN (\S+)$", log, re.M))
    if status != 0 or "SHIFT DONE" not in log or len(sent) != CHAINS or len(seen) != CHAINS:
        print(f"FAIL  the shift simulation did not finish (exit {status}), see {args.work}/shift.log")
        return 1

    # Compare what came out with what went in
    print()
    print(f"{'chain':>5} {'netlist':>8} {'shifted':>8} {'bits compared':>14}  result")
    for chain in range(CHAINS):
        result = measured_length(sent[chain], seen[chain])
        netlist_length = expected.get(chain, (None, None))[0]
        if result is None:
            known = len(seen[chain]) - seen[chain].count("x") - seen[chain].count("z")
            verdict = f"pattern lost ({known} known bits out)"
            failures.append(f"chain {chain}: the pattern does not arrive at scan_out")
            print(f"{chain:>5} {netlist_length or '-':>8} {'-':>8} {'-':>14}  {verdict}")
            continue
        length, inverted = result
        verdict = "intact" + (", inverted" if inverted else "")
        if chain in expected and length != netlist_length:
            verdict = f"length {length} where the netlist has {netlist_length}"
            failures.append(f"chain {chain}: {verdict}")
        elif chain in expected and inverted != expected[chain][1]:
            verdict = f"{'inverted' if inverted else 'true'} where the netlist's inverters say otherwise"
            failures.append(f"chain {chain}: the pattern arrives {verdict}")
        print(f"{chain:>5} {netlist_length or '-':>8} {length:>8} {len(sent[chain]) - length:>14}  {verdict}")
    print()

    print(f"run time {time.time() - started:.0f} s")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1
    print(f"PASS  a {PATTERN_BITS}-bit or longer pattern passed intact through all {CHAINS} chains "
          f"({len(on_chains)} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
