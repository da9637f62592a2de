"""Netlist simulation with the kit's cell models"""

import os
import re
import signal
import subprocess
import time

# Runs of the simulator go through the project's hook, which the Makefile names.
HOOK = os.environ.get("SIMULATE", "tools/simulate.sh")
DEFINES = ["FUNCTIONAL", "UNIT_DELAY="]


class SimulationError(Exception):
    pass


def prepare_models(cell_models, sram_models, folder):
    """Return the model files, with quiet run-time copies of the SRAM models."""
    for path in cell_models + sram_models:
        if not os.path.isfile(path):
            raise SimulationError(f"model {path} not found")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in sram_models:
        text = open(path).read()
        # Turn off the kit model's line for every access, which would fill the log.
        quiet, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1\s*;", "parameter VERBOSE = 0 ;", text)
        if count != 1:
            raise SimulationError(f"{path}: no VERBOSE parameter to turn off")
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as file:
            file.write(quiet)
        copies.append(copy)
    return cell_models + copies


def fingerprint(paths):
    return {path: (os.stat(path).st_size, os.stat(path).st_mtime_ns) for path in paths}


def check_unchanged(prints):
    """Fail when an input was rewritten during the run, as a layout run beside this one can do."""
    for path, mark in prints.items():
        if not os.path.isfile(path) or fingerprint([path])[path] != mark:
            raise SimulationError(f"{path} changed during the run; run the check again")


def command(top, sources, work, threads, includes=(), plusargs=(), activity=None):
    arguments = [HOOK, "--top", top, "--work", work, "--threads", str(threads)]
    for define in DEFINES:
        arguments += ["--define", define]
    for folder in includes:
        arguments += ["--include", folder]
    if activity:
        arguments += ["--activity", activity["file"], "--scope", activity["scope"],
                      "--from", f"{activity['from_ns']:.3f}", "--until", f"{activity['until_ns']:.3f}"]
    return arguments + list(sources) + list(plusargs)


def start(arguments, log_path):
    log = open(log_path, "w")
    process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    process.log_path = log_path
    process.log = log
    process.started = time.time()
    return process


def wait(processes, timeout_s, label="simulation", quiet=None):
    """Wait for every run, echo what they print, and stop them all at the time-out."""
    positions = {process: 0 for process in processes}
    deadline = time.time() + timeout_s
    while True:
        for process in processes:
            positions[process] = echo(process, positions[process], quiet)
        if all(process.poll() is not None for process in processes):
            break
        if time.time() > deadline:
            for process in processes:
                if process.poll() is None:
                    os.killpg(process.pid, signal.SIGTERM)
                    process.wait()
            raise SimulationError(f"{label} passed its time-out of {timeout_s} s")
        time.sleep(1.0)
    for process in processes:
        process.log.close()
        echo(process, positions[process], quiet)
        print(f"  {os.path.basename(process.log_path)}: exit {process.returncode} "
              f"after {time.time() - process.started:.0f} s", flush=True)
    return [process.returncode for process in processes]


def echo(process, position, quiet=None):
    with open(process.log_path, "rb") as file:
        file.seek(position)
        data = file.read()
    complete = data.rfind(b"\n") + 1
    tag = os.path.splitext(os.path.basename(process.log_path))[0]
    for line in data[:complete].decode(errors="replace").splitlines():
        if "warning" not in line and not (quiet and re.search(quiet, line)):
            print(f"  {tag} | {line}", flush=True)
    return position + complete


def run(arguments, log_path, timeout_s, label="simulation", quiet=None):
    return wait([start(arguments, log_path)], timeout_s, label, quiet)[0]
