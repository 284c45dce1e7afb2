"""Simulation runs for the project's own checks"""

import os
import re
import shlex
import subprocess
import threading
import time

FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")


class CannotRun(Exception):
    """A run that gave no verdict"""


def kit_models(directory):
    """The kit's cell models, without its simplified flop file"""
    if not os.path.isdir(directory):
        raise CannotRun(f"no cell models in {directory}")
    names = sorted(name for name in os.listdir(directory)
                   if name.endswith(".v") and name != "dff.v")
    if not any(name.startswith("asap7sc7p5t_SEQ") for name in names):
        raise CannotRun(f"no sequential cell models in {directory}")
    return [os.path.join(directory, name) for name in names]


def copy_as_regular_vt(source, target):
    """Copy a netlist with every cell taken to its regular-Vt master

    The kit ships Verilog models of its regular-Vt cells only. The low and
    super-low Vt cells have the same function and pins, so they simulate as
    their regular twins.
    """
    try:
        text = open(source).read()
    except OSError as error:
        raise CannotRun(f"netlist {source}: {error}")
    text, count = FLAVOUR.subn(r"\1R", text)
    with open(target, "w") as stream:
        stream.write(text)
    print(f"  {source}: {count} low-Vt cells mapped to their regular-Vt models", flush=True)
    return target


def write_file_list(path, files):
    """Write a file list with absolute paths, failing on a missing file"""
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CannotRun(f"missing source files: {' '.join(missing)}")
    with open(path, "w") as stream:
        for name in files:
            stream.write(os.path.abspath(name) + "\n")
    return path


def run(command, log_path, timeout, on_line):
    """Run the simulator, keep its log and hand every line to on_line"""
    words = shlex.split(command)
    if not words:
        raise CannotRun("no simulator command")
    print(f"  running: {command}", flush=True)
    start = time.monotonic()
    try:
        process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
    except OSError as error:
        raise CannotRun(f"simulator does not start: {error}")

    # Stop a run that hangs as well as one that talks past its time
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            on_line(line.rstrip("\n"))
    process.wait()
    watchdog.cancel()
    seconds = time.monotonic() - start
    if seconds >= timeout:
        raise CannotRun(f"simulation stopped after {timeout} s, see {log_path}")
    return process.returncode, seconds
