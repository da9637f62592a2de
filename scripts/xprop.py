#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import os
import re
import sys
import time

import gate_sim
import netlist as netlist_reader

HARNESS = "tests/xprop_harness.sv"
HARNESS_TOP = "xprop_harness"
TIMEOUT_S = 600


def stuck_register(design, port):
    """Return the flop behind an output port, with the pins that keep it unknown."""
    net = port
    for _ in range(100):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        kind, source, pin = driver
        if kind == "assign":
            net = source
            continue
        if design.is_flop(source):
            changes = {"D": source.pins[pin]}
            for reset in ("RESET_B", "SET_B"):
                if reset in source.pins:
                    changes[reset] = "1'b1"
            return source.name, changes
        if not design.is_buffer(source):
            break
        net = source.pins[design.inputs_of(source)[0]]
    raise netlist_reader.NetlistError(f"no register drives {port} through buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stuck-register", metavar="PORT",
                        help="take the reset off the register that drives this port and make it hold")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # Break a register on request
    simulated = args.netlist
    if args.stuck_register:
        try:
            design = netlist_reader.load(args.netlist, args.lef)
            name, changes = stuck_register(design, args.stuck_register)
            simulated = os.path.join(args.work, "stuck_netlist.v")
            with open(simulated, "w") as file:
                file.write(design.rewritten({name: changes}))
        except (OSError, netlist_reader.NetlistError) as error:
            print(f"FAIL  cannot prepare the netlist: {error}")
            return 1
        print(f"register {name} behind {args.stuck_register} has no reset and holds its value, "
              f"in {simulated}")
    elif not os.path.isfile(args.netlist):
        print(f"FAIL  netlist {args.netlist} not found")
        return 1

    # Simulate from an unknown start
    print(f"simulating {simulated} from an unknown state", flush=True)
    try:
        sources = gate_sim.prepare_models(args.cell_models, args.sram_models,
                                          os.path.join(args.work, "models")) + [simulated, HARNESS]
        status = gate_sim.run(gate_sim.command(HARNESS_TOP, sources, os.path.join(args.work, "cache"),
                                               args.threads),
                              os.path.join(args.work, "xprop.log"), TIMEOUT_S, "unknown-state run")
    except gate_sim.SimulationError as error:
        print(f"FAIL  {error}")
        return 1
    log = open(os.path.join(args.work, "xprop.log")).read()
    summary = re.search(r"^XPROP (\d+) samples, (\d+) unknown, (\d+) transfers, (\d+) stalled$", log, re.M)
    verdict = re.search(r"^XPROP (PASS|FAIL)$", log, re.M)
    print(f"run time {time.time() - started:.0f} s")
    if status != 0 or not summary or not verdict:
        print(f"FAIL  the run did not finish (exit {status}), see {args.work}/xprop.log")
        return 1

    samples, unknowns, transfers, stalled = (int(value) for value in summary.groups())
    print(f"FIGURE xprop_unknown_samples {unknowns}")
    if verdict.group(1) != "PASS" or unknowns or stalled:
        print(f"FAIL  {unknowns} unknown control outputs in {samples} samples, "
              f"{stalled} of {transfers} transfers stalled")
        return 1
    print(f"PASS  no control output unknown in {samples} samples after both resets, "
          f"{transfers} transfers completed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
