#!/usr/bin/env python3
# Reference model against the bench trace

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import deque

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from decoders import data_set_values, mix64  # noqa: E402
from sos_model import POSITIONS, ModelError, SosModel, values_to_words  # noqa: E402

# Fields of a "trace" line after the cycle number, as tb/sos_tb.sv prints them
SIDE_FIELDS = ("rq_valid", "rq_ready", "rd_valid", "rd_idx", "rd_data", "wb_valid", "wb_ready", "wb_data")
FIELDS = (("rst_n",) + tuple(f"row_{name}" for name in SIDE_FIELDS) + tuple(f"col_{name}" for name in SIDE_FIELDS)
          + ("hd_valid", "hd_ready", "hd_data", "hd_last"))
WIDTHS = {"rd_idx": 8, "rd_data": 256, "wb_data": 256, "hd_data": 64}
OUTPUTS = ("row_rq_ready", "row_wb_ready", "row_rd_valid", "row_rd_idx", "row_rd_data",
           "col_rq_ready", "col_wb_ready", "col_rd_valid", "col_rd_idx", "col_rd_data",
           "hd_valid", "hd_data", "hd_last")
RESET_LOW = ("row_rq_ready", "row_wb_ready", "col_rq_ready", "col_wb_ready", "hd_valid")
RUNS = ("workload", "collide", "pause", "backpressure", "config", "rst_main", "rst_chan", "rst_twice_a", "rst_twice_b",
        "rst_chan_main")

MISMATCH = 1
CANNOT_COMPARE = 2


class CannotCompare(Exception):
    pass


class Mismatch(Exception):
    pass


def say(text):
    print(f"model-xcheck: {text}", flush=True)


def width(port):
    for suffix, bits in WIDTHS.items():
        if port.endswith(suffix):
            return bits
    return 1


def model_outputs(model):
    ports = {"hd_valid": model.hd_valid, "hd_data": model.hd_data, "hd_last": model.hd_last}
    for prefix, side in (("row", model.row), ("col", model.column)):
        ports.update({f"{prefix}_rq_ready": side.rq_ready, f"{prefix}_wb_ready": side.wb_ready,
                      f"{prefix}_rd_valid": side.rd_valid, f"{prefix}_rd_idx": side.rd_idx,
                      f"{prefix}_rd_data": side.rd_data})
    return ports


def show(port, value):
    digits = (width(port) + 3) // 4
    return f"{value:0{digits}x}"


# Generator check
def image_digest(words):
    """Fold of the words as the bench's image_digest does it, word (r, g) at index 16r + g."""
    digest = 0
    for index, word in enumerate(words):
        packed = sum((value & 15) << (4 * lane) for lane, value in enumerate(word))
        digest ^= mix64((index << 32) | packed)
    return digest


# Trace reading
def parse_log(path):
    trace = []
    starts = {}
    images = []
    decoded = {}
    depth = None
    passed = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "trace":
                if len(words) != 2 + len(FIELDS):
                    raise CannotCompare(f"{path}:{number}: trace line with {len(words)} fields")
                try:
                    values = [int(word, 16) for word in words[2:]]
                except ValueError:
                    raise CannotCompare(f"{path}:{number}: unknown value in cycle {words[1]}: {line.strip()[:120]}")
                ports = dict(zip(FIELDS, values))
                ports["cycle"] = int(words[1])
                trace.append(ports)
            elif words[0] == "trace-set":
                set_id, iterations, early_stall, tracks, cycle = (int(word) for word in words[1:6])
                starts[set_id] = (iterations, early_stall, tracks, cycle)
            elif words[0] == "trace-image":
                images.append((int(words[1]), int(words[2], 16), len(trace)))
            elif words[0] == "BENCH" and words[1:] == ["PASS"]:
                passed = True
            match = re.match(r"test \w+: .*WIN_DEPTH (\d+)", line)
            if match:
                depth = int(match.group(1))
            match = re.match(r"cycle \d+: set (\d+) decoded, (\d+) cycles", line)
            if match:
                decoded[int(match.group(1))] = int(match.group(2))
    return trace, starts, images, decoded, depth, passed


def check_generator(starts, images):
    """The model's generator must give every set exactly the image that the bench filled."""
    sets = deque()
    for set_id, digest, place in images:
        if set_id not in starts:
            raise CannotCompare(f"set {set_id} is complete in the trace but has no trace-set line")
        iterations, early_stall, tracks, _ = starts[set_id]
        values = data_set_values(set_id, tracks)
        expected = image_digest(values_to_words(values))
        if expected != digest:
            raise Mismatch(f"generator differs on set {set_id} ({tracks} tracks): bench image digest {digest:016x}, "
                           f"model {expected:016x}")
        say(f"  set {set_id}: {iterations} iterations, early stall {early_stall}, {tracks} tracks, "
            f"image digest {digest:016x} agrees with the model's generator")
        sets.append((set_id, iterations, early_stall, values, place))
    return sets


# Cycle-by-cycle comparison
def compare(run, trace, sets, depth):
    if not trace:
        raise CannotCompare("the log holds no trace lines; was the bench run with +trace?")
    model = None
    compared = 0
    resets = 0
    swaps = []
    progress = time.time()

    for number, ports in enumerate(trace):
        cycle = ports["cycle"]
        if number and cycle != trace[number - 1]["cycle"] + 1:
            raise CannotCompare(f"trace jumps from cycle {trace[number - 1]['cycle']} to cycle {cycle}")

        # Hold the readys and hd_valid low in reset, and drop the sets that the reset flushes
        if not ports["rst_n"]:
            if model is not None:
                model = None
                resets += 1
                dropped = [item[0] for item in sets if item[4] <= number]
                while sets and sets[0][4] <= number:
                    sets.popleft()
                say(f"{run}: rst_n falls in cycle {cycle}, sets dropped {dropped or 'none'}")
            for port in RESET_LOW:
                if ports[port]:
                    raise Mismatch(f"first mismatch in cycle {cycle}, port {port}, model 0 (rst_n is low), trace 1")
            compared += len(RESET_LOW)
            continue

        # Start a fresh model when rst_n is released. The state after a reset is the model's initial state.
        if model is None:
            model = SosModel(win_depth=depth, revision="A")
            model.cycle = cycle
            reads = [0, 0]
            iterations = None
            if number:
                say(f"{run}: rst_n released in cycle {cycle}, the model starts afresh")

        # Compare every output in this cycle
        expected = model_outputs(model)
        for port in OUTPUTS:
            if expected[port] != ports[port]:
                note = ""
                if swaps and swaps[-1][1].swap is None:
                    note = f" (the model holds the swap of set {swaps[-1][0]}: {swaps[-1][1].hold_reason})"
                raise Mismatch(f"first mismatch in cycle {cycle}, port {port}, model {show(port, expected[port])}, "
                               f"trace {show(port, ports[port])}{note}")
            compared += 1

        # Reads of the active set, counted from the trace
        reads[0] += ports["row_rq_valid"] & ports["row_rq_ready"]
        reads[1] += ports["col_rq_valid"] & ports["col_rq_ready"]

        # The fill completes in the clk cycle that the crossing decides, which the model cannot know. Its content
        # reaches the ports only through the swap, though: the decoders read the active set alone, and the model
        # holds any fill until the readout of the idle set is done. A read ready that rises after every read of the
        # set has been made marks a swap in the cycle before, so the fill is given to the model in that cycle.
        # The model then swaps in exactly that cycle if its own rules allow it, and otherwise keeps the readys low,
        # which the next comparison reports.
        finished = iterations is None or min(reads) >= POSITIONS * iterations
        following = trace[number + 1] if number + 1 < len(trace) else None
        if finished and following and following["rst_n"] and (following["row_rq_ready"] or following["col_rq_ready"]):
            if not sets:
                raise Mismatch(f"a read ready rises in cycle {cycle + 1}, but no further set is complete in the trace")
            set_id, iterations, early_stall, values, _ = sets.popleft()
            data_set = model.add_fill(cycle, values, iterations, early_stall, name=f"set {set_id}")
            swaps.append((set_id, data_set))
            reads = [0, 0]
            say(f"{run}: set {set_id} swapped in cycle {cycle}, given to the model as its fill")

        try:
            model.step(ports["row_rq_valid"], ports["row_wb_valid"], ports["row_wb_data"],
                       ports["col_rq_valid"], ports["col_wb_valid"], ports["col_wb_data"], ports["hd_ready"])
        except ModelError as error:
            raise Mismatch(f"the model rejects the traced inputs in cycle {cycle}: {error}")

        if time.time() - progress > 5:
            say(f"{run}: cycle {cycle}, {number + 1} of {len(trace)} cycles compared")
            progress = time.time()

    return len(trace), compared, swaps, resets


def check_set_cycles(run, swaps, decoded):
    for set_id, data_set in swaps:
        figure = data_set.set_cycles
        if figure is None:
            continue
        say(f"{run}: set {set_id} decoded in the model, set_cycles {figure}, bench {decoded.get(set_id, 'none')}")
        if set_id in decoded and decoded[set_id] != figure:
            raise Mismatch(f"set {set_id}: set_cycles {figure} in the model, {decoded[set_id]} in the bench")


def corrupt(trace, request):
    port, cycle, bit = request.split(":")
    cycle = int(cycle)
    bit = int(bit)
    if port not in OUTPUTS or not 0 <= bit < width(port):
        raise CannotCompare(f"--corrupt {request}: no output bit {port}[{bit}]")
    for ports in trace:
        if ports["cycle"] == cycle:
            ports[port] ^= 1 << bit
            say(f"corrupt {port}[{bit}] in cycle {cycle} of the trace, now {show(port, ports[port])}")
            return
    raise CannotCompare(f"--corrupt {request}: cycle {cycle} is not in the trace")


def run_bench(bench, run, log):
    with open(os.path.join(REPOSITORY, "design.json")) as design:
        period = json.load(design)["clocks"][0]["period_ns"]
    command = [bench, f"+test={run}", "+trace", f"+period_ns={period}"]
    say(f"{run}: running {' '.join(command)}")
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    say(f"{run}: bench finished with status {status} in {time.time() - started:.1f} s, log {log}")


def check_run(arguments, run):
    log = os.path.join(arguments.work, f"run.{run}.log")
    if not arguments.from_log:
        run_bench(arguments.bench, run, log)
    if not os.path.exists(log):
        raise CannotCompare(f"no log {log}")

    trace, starts, images, decoded, depth, passed = parse_log(log)
    if depth is None:
        raise CannotCompare(f"{log} does not name WIN_DEPTH")
    say(f"{run}: {len(trace)} cycles traced from cycle {trace[0]['cycle'] if trace else '-'}, "
        f"{len(images)} data sets complete, WIN_DEPTH {depth}")
    if arguments.corrupt:
        corrupt(trace, arguments.corrupt)

    sets = check_generator(starts, images)
    cycles, compared, swaps, resets = compare(run, trace, sets, depth)
    check_set_cycles(run, swaps, decoded)
    if not passed:
        raise Mismatch(f"the bench itself did not pass, see {log}")
    say(f"{run}: {cycles} cycles and {compared} outputs compared, {len(swaps)} swaps, {resets} main resets, no mismatch")
    return cycles, compared


def main():
    parser = argparse.ArgumentParser(description="Compare the bench's port trace with the reference model")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="bench tests to compare")
    parser.add_argument("--bench", default="build/xcheck/obj/bench", help="Verilator bench binary")
    parser.add_argument("--work", default="build/xcheck", help="folder for the run logs")
    parser.add_argument("--from-log", action="store_true", help="read the logs of an earlier call, run no bench")
    parser.add_argument("--corrupt", metavar="PORT:CYCLE:BIT", help="flip one traced output bit before comparing")
    arguments = parser.parse_args()

    # Work from the repository, which the make rules and design.json expect
    arguments.bench = os.path.relpath(os.path.abspath(arguments.bench), REPOSITORY)
    arguments.work = os.path.relpath(os.path.abspath(arguments.work), REPOSITORY)
    os.chdir(REPOSITORY)
    os.makedirs(arguments.work, exist_ok=True)
    if not arguments.from_log and not os.access(arguments.bench, os.X_OK):
        say(f"building {arguments.bench}")
        target = [arguments.bench, f"XCHECK_WORK={os.path.dirname(os.path.dirname(arguments.bench))}"]
        if subprocess.run(["make", "--no-print-directory", "-f", "tb/bench.mk", "-f", "model/xcheck.mk"] + target).returncode:
            print("MODEL XCHECK FAIL: the bench does not build", flush=True)
            return CANNOT_COMPARE

    total_cycles = 0
    total_outputs = 0
    for run in arguments.runs:
        try:
            cycles, compared = check_run(arguments, run)
        except Mismatch as error:
            say(str(error))
            print(f"MODEL XCHECK FAIL: run {run}", flush=True)
            return MISMATCH
        except CannotCompare as error:
            say(f"{run}: cannot compare: {error}")
            print(f"MODEL XCHECK FAIL: run {run} was not compared", flush=True)
            return CANNOT_COMPARE
        total_cycles += cycles
        total_outputs += compared

    print(f"MODEL XCHECK PASS: {len(arguments.runs)} runs, {total_cycles} cycles and {total_outputs} outputs compared",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
