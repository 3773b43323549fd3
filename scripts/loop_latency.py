#!/usr/bin/env python3
# ============================================================================
# loop_latency.py : compensation loop latency from FIFO read to pins
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

import chip_sim
from chip_netlist import CheckError, Netlist, verilog_name

EVENT = re.compile(r"latency: (F0|CODE|RESET) (.*)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--events", help="judge this event log instead of simulating")
    parser.add_argument("--netlist", help="simulate this netlist")
    parser.add_argument("--rtl", nargs="*", default=[], help="or simulate these RTL files")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--defines", nargs="*", default=[])
    parser.add_argument("--bench", nargs="*", default=[])
    parser.add_argument("--bench-library", nargs="*", default=[])
    parser.add_argument("--bench-top", default="clampa_tb")
    parser.add_argument("--dut", default="clampa_tb.dut")
    parser.add_argument("--test", default="codeport")
    parser.add_argument("--fifo", default="u_core.u_sample_fifo", help="instance holding the F0 registers")
    parser.add_argument("--simulator")
    parser.add_argument("--work")
    parser.add_argument("--period-ns", type=float, default=7.5)
    parser.add_argument("--tracker-k", type=int, default=2)
    parser.add_argument("--max-cycles", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", nargs="*", default=[], help="further bench plusargs, such as +period_ns=6.666")
    args = parser.parse_args()

    try:
        faults = check(args)
    except CheckError as error:
        print(f"loop_latency: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"loop_latency: FAIL: {fault}")
    print("loop_latency: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# ============================================================================
# Simulation
# ============================================================================

def register_bits(netlist, fifo, name, width):
    """Q pins of the flops of one F0 register, most significant first."""
    bits = []
    for bit in range(width - 1, -1, -1):
        label = name if width == 1 else f"{name}[{bit}]"
        found = netlist.find(re.escape(f"{fifo}.{label}") + r"(\$.*)?")
        if len(found) != 1:
            raise CheckError(f"{netlist.path}: {len(found)} flops for {fifo}.{label}")
        bits.append(f"{verilog_name(found[0].name)}.Q")
    return bits


def write_probe(path, args):
    dut = args.dut
    if args.netlist:
        netlist = Netlist(args.netlist)
        valid = register_bits(netlist, args.fifo, "f0_valid", 1)
        channel = register_bits(netlist, args.fifo, "f0_channel", 3)
        sample = register_bits(netlist, args.fifo, "f0_sample", 10)
        join = lambda bits: "{" + ", ".join(f"{dut}.{bit}" for bit in bits) + "}"
        valid, channel, sample = f"{dut}.{valid[0]}", join(channel), join(sample)
    else:
        scope = f"{dut}." + ".".join(verilog_name(part) for part in args.fifo.split("."))
        valid, channel, sample = f"{scope}.f0_valid", f"{scope}.f0_channel", f"{scope}.f0_sample"
    text = f"""`timescale 1ns/1ps

module latency_probe;

  wire       f0_valid   = {valid};
  wire [2:0] f0_channel = {channel};
  wire [9:0] f0_sample  = {sample};

  // The registers hold no defined value before the first reset (interface
  // specification, resets), so events are logged from the first reset on
  reg        reset_seen = 1'b0;

  always @(posedge {dut}.clk) begin : f0
    realtime launched;
    launched = $realtime;
    #1.0;
    if (reset_seen && f0_valid !== 1'b0)
      $display("latency: F0 %0d %0d %0d %b", $rtoi(launched * 1000.0), f0_channel, f0_sample, f0_valid);
  end

  always @(posedge {dut}.code_clk) begin : pins
    realtime launched;
    launched = $realtime;
    #1.0;
    if (reset_seen && {dut}.code_valid !== 1'b0)
      $display("latency: CODE %0d %0d %0d %b", $rtoi(launched * 1000.0), {dut}.code_channel, {dut}.code_value,
               {dut}.code_valid);
  end

  always @(negedge {dut}.rst_n) begin
    reset_seen = 1'b1;
    $display("latency: RESET %0d", $rtoi($realtime * 1000.0));
  end

endmodule
"""
    Path(path).write_text(text)


def simulate(args):
    for name in ("simulator", "work"):
        if not getattr(args, name):
            raise CheckError(f"--{name} is needed to simulate")
    if bool(args.netlist) == bool(args.rtl):
        raise CheckError("give either --netlist or --rtl")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    probe = work / "latency_probe.sv"
    write_probe(probe, args)
    design = [args.netlist] if args.netlist else args.rtl
    files = chip_sim.write_file_list(work / "loop_latency.f", args.models + design + args.bench + [str(probe)])
    log = work / f"{args.test}.log"
    ending, _ = chip_sim.run(args.simulator, log, files, [args.bench_top, "latency_probe"], defines=args.defines,
                             libraries=args.bench_library, seed=args.seed, plusargs=[f"+test={args.test}"] + args.plusargs,
                             allow_errors=bool(args.rtl))
    if ending == chip_sim.ERRORS:
        early_assertions(log)
    verdict = chip_sim.bench_verdict(log)
    if verdict != "BENCH PASS":
        raise CheckError(f"{log}: the bench run did not pass ({verdict or 'no verdict'})")
    return log


def early_assertions(log):
    """Accept the RTL's assertion errors only while the run starts unknown.

    The bench holds rst_n high for its first 60 ns, so that the reset
    synchronizers fill from the start state. In four-state simulation that
    state is unknown, and so is each assertion's disable condition, which
    then fails on the clock edges before the first reset.
    """
    text = Path(log).read_text(errors="replace")
    first_reset = re.search(r"^latency: RESET (\d+)", text, re.M)
    if not first_reset:
        raise CheckError(f"{log}: errors and no reset event")
    times = [int(time) for time in re.findall(r"^ERROR: .*\n\s+Time: (\d+)", text, re.M)]
    errors = len(re.findall(r"^ERROR: ", text, re.M))
    if len(times) != errors:
        raise CheckError(f"{log}: {errors - len(times)} error lines without a time")
    late = [time for time in times if time >= int(first_reset.group(1))]
    if late:
        raise CheckError(f"{log}: {len(late)} errors after the first reset, the first at {late[0] / 1000:.1f} ns")
    print(f"loop_latency: {errors} assertion errors before the first reset at "
          f"{int(first_reset.group(1)) / 1000:.1f} ns, from the unknown start state, are not counted")


# ============================================================================
# Events and tracker model
# ============================================================================

def read_events(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: event log missing")
    events = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = EVENT.fullmatch(line.strip())
        if not match:
            if line.startswith("latency:"):
                raise CheckError(f"{path}:{number}: unparsed event {line!r}")
            continue
        kind, fields = match.group(1), match.group(2).split()
        if not all(field.isdigit() for field in fields[:3 if kind != "RESET" else 1]):
            raise CheckError(f"{path}:{number}: unknown value in {line.strip()!r}")
        values = [int(field) for field in fields[:3 if kind != "RESET" else 1]]
        events.append((kind, *values))
    if events and events[0][0] != "RESET":
        raise CheckError(f"{path}: a {events[0][0]} event comes before the first reset")
    if not any(kind == "F0" for kind, *_ in events) or not any(kind == "CODE" for kind, *_ in events):
        raise CheckError(f"{path}: no FIFO read or no code word logged")
    return events


def model_changes(events, k):
    """Times and new codes of each channel's modelled code change."""
    shift = min(max(k, 2), 12)
    mask = (1 << 22) - 1
    baseline = [0] * 8
    changes = []
    for kind, time, *values in events:
        if kind == "RESET":
            baseline = [0] * 8
            changes.append(("RESET", time, None, None))
        elif kind == "F0":
            channel, sample = values
            old = baseline[channel] >> 14
            baseline[channel] = (baseline[channel] - (baseline[channel] >> shift) + (sample << (12 - shift))) & mask
            new = baseline[channel] >> 14
            if new != old:
                changes.append(("CHANGE", time, channel, new))
    return changes


def measure(events, args):
    """Latency of every code change, and whether another code contended."""
    period_ps = args.period_ns * 1000.0
    changes = model_changes(events, args.tracker_k)
    words = [event[1:4] for event in events if event[0] == "CODE"]
    end = max(event[1] for event in events)
    faults = []

    # Match each pin word to the pending changes of its channel. After a
    # reset every channel sends its code once, whatever its samples did.
    pending = collections.defaultdict(list)
    reset_owed = set(range(8))
    results = []
    stream = sorted([(time, 1, "change", channel, value) for kind, time, channel, value in changes
                     if kind == "CHANGE"]
                    + [(time, 0, "reset", None, None) for kind, time, *_ in changes if kind == "RESET"]
                    + [(time, 2, "word", channel, value) for time, channel, value in words])
    for time, _, kind, channel, value in stream:
        if kind == "reset":
            pending.clear()
            reset_owed = set(range(8))
        elif kind == "change":
            pending[channel].append((time, value))
        else:
            waiting = [item for item in pending[channel] if item[0] < time]
            matches = [index for index, item in enumerate(waiting) if item[1] == value]
            if matches:
                last = matches[-1]
                covered = waiting[:last + 1]
                for index, (change_time, change_value) in enumerate(covered):
                    results.append({"channel": channel, "change": change_time, "word": time,
                                    "superseded": index < last})
                pending[channel] = [item for item in pending[channel] if item not in covered]
                reset_owed.discard(channel)
            elif channel in reset_owed:
                reset_owed.discard(channel)
            else:
                faults.append(f"channel {channel} code {value} at {time / 1000:.1f} ns matches no change "
                              f"of the tracker model (k = {args.tracker_k})")
    for channel, items in pending.items():
        for change_time, value in items:
            if end - change_time > 4 * args.max_cycles * period_ps:
                faults.append(f"channel {channel} code {value} from the read at {change_time / 1000:.1f} ns "
                              f"never reached the pins")

    # Contention: another channel's change waits, or its word is sent, in the interval
    for result in results:
        start, stop = result["change"], result["word"]
        others = [item for item in results if item["channel"] != result["channel"]
                  and item["change"] <= stop and item["word"] >= start]
        result["contended"] = bool(others) or result["superseded"]
        result["cycles"] = round((stop - start) / period_ps)
    return results, faults


def check(args):
    if args.events:
        log = Path(args.events)
        source = f"events {log}"
    else:
        log = simulate(args)
        source = (f"netlist {args.netlist}" if args.netlist else "RTL") + f", bench test {args.test}"
    events = read_events(log)
    results, faults = measure(events, args)

    clean = [result for result in results if not result["contended"]]
    print(f"loop_latency: {source}, tracker k {args.tracker_k}, clk {args.period_ns} ns")
    print(f"loop_latency: {sum(1 for event in events if event[0] == 'F0')} FIFO reads, {len(results)} code "
          f"changes sent, {len(clean)} without contention")
    print(f"{'channel':>8}{'changes':>9}{'clean':>7}{'min':>6}{'max':>6}  (clk cycles from the F0 load to the pins)")
    worst = 0
    for channel in range(8):
        mine = [result for result in results if result["channel"] == channel]
        clean_mine = [result["cycles"] for result in mine if not result["contended"]]
        low = min(clean_mine) if clean_mine else "-"
        high = max(clean_mine) if clean_mine else "-"
        print(f"{channel:>8}{len(mine):>9}{len(clean_mine):>7}{low:>6}{high:>6}")
        if not clean_mine:
            faults.append(f"channel {channel}: no code change without contention was measured")
        else:
            worst = max(worst, max(clean_mine))
    histogram = collections.Counter(result["cycles"] for result in clean)
    print("loop_latency: cycles " + ", ".join(f"{cycles}: {count}" for cycles, count in sorted(histogram.items())))
    if worst > args.max_cycles:
        late = [result for result in clean if result["cycles"] > args.max_cycles]
        first = late[0]
        faults.append(f"{len(late)} code changes took more than {args.max_cycles} cycles, the worst {worst} "
                      f"(channel {first['channel']}, read at {first['change'] / 1000:.1f} ns)")
    print(f"loop_latency: worst {worst} cycles without contention, budget {args.max_cycles}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
