#!/usr/bin/env python3
# ============================================================================
# memory_bist.py : bench BIST run on a netlist, per macro
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import chip_sim
from chip_netlist import CheckError, Netlist, verilog_name

# BIST_STATUS bit of each macro, and its wrapper
MACROS = [
    (0, "slot table", "u_slot_table"),
    (1, "capture ring 0", "u_capture_ring0"),
    (2, "capture ring 1", "u_capture_ring1"),
    (3, "capture ring 2", "u_capture_ring2"),
    (4, "capture ring 3", "u_capture_ring3"),
    (5, "response buffer 0", "u_response_buffer0"),
    (6, "response buffer 1", "u_response_buffer1"),
]
MACRO_CELL = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_\w+")

# March C-: five writes and five reads of every word
MARCH_WRITES = 5
MARCH_READS = 5

MACRO_LINE = re.compile(r"bist: macro (\d+) cycles (\d+) accesses (\d+) reads (\d+) writes (\d+)")
STATUS_LINE = re.compile(r"bist: status at (\d+) done ([01xz]) pass ([01xz]{7}) fail ([01xz]{7})")
BENCH_READ = re.compile(r".*bist: result: 000c reads ([0-9a-fA-FxXzZ]{8}), expected ([0-9a-fA-F]{8}).*")
FIGURE = re.compile(r"FIGURE bist_cycles (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--defines", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--bench-library", nargs="*", default=[])
    parser.add_argument("--bench-top", default="clampa_tb")
    parser.add_argument("--dut", default="clampa_tb.dut")
    parser.add_argument("--memories", default="u_core.u_memory_access")
    parser.add_argument("--mbist", default="u_core.u_mbist")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", nargs="*", default=[], help="further bench plusargs, such as +period_ns=6.666")
    args = parser.parse_args()

    try:
        faults = check(args)
    except CheckError as error:
        print(f"memory_bist: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"memory_bist: FAIL: {fault}")
    print("memory_bist: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# ============================================================================
# Probe
# ============================================================================

def status_bits(netlist, mbist, name, width=None):
    """Q pins of a status register's flops, bit 0 first."""
    labels = [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]
    bits = []
    for label in labels:
        found = netlist.find(re.escape(f"{mbist}.{label}") + r"(\$.*)?")
        if len(found) != 1:
            raise CheckError(f"{netlist.path}: {len(found)} flops for {mbist}.{label}")
        bits.append(f"{verilog_name(found[0].name)}.Q")
    return bits


def find_macros(netlist, memories):
    macros = []
    for bit, title, wrapper in MACROS:
        found = [instance for instance in netlist.find(re.escape(f"{memories}.{wrapper}.") + r".*")
                 if MACRO_CELL.fullmatch(instance.cell)]
        if len(found) != 1:
            raise CheckError(f"{netlist.path}: {len(found)} SRAM macros in {memories}.{wrapper}, the {title}")
        instance = found[0]
        match = MACRO_CELL.fullmatch(instance.cell)
        macros.append({"bit": bit, "title": title, "instance": instance.name, "cell": instance.cell,
                       "words": int(match.group(1))})
    return macros


def write_probe(path, args, macros, done, passed, failed):
    dut = args.dut
    blocks = []
    for macro in macros:
        scope = f"{dut}.{verilog_name(macro['instance'])}"
        index = macro["bit"]
        blocks.append(f"""
  always @(posedge {scope}.A_BIST_CLK) begin
    if ({scope}.A_BIST_EN === 1'b1) begin
      cycles[{index}] = cycles[{index}] + 1;
      if ({scope}.A_BIST_MEN === 1'b1) begin
        accesses[{index}] = accesses[{index}] + 1;
        if ({scope}.A_BIST_WEN === 1'b1) writes[{index}] = writes[{index}] + 1;
        else if ({scope}.A_BIST_REN === 1'b1) reads[{index}] = reads[{index}] + 1;
      end
    end
  end""")
    join = lambda bits: "{" + ", ".join(f"{dut}.{bit}" for bit in reversed(bits)) + "}"
    text = f"""`timescale 1ns/1ps

module bist_probe;

  integer cycles   [0:6];
  integer accesses [0:6];
  integer reads    [0:6];
  integer writes   [0:6];
  integer index;

  wire       done = {dut}.{done[0]};
  wire [6:0] pass = {join(passed)};
  wire [6:0] fail = {join(failed)};

  initial begin
    for (index = 0; index < 7; index = index + 1) begin
      cycles[index]   = 0;
      accesses[index] = 0;
      reads[index]    = 0;
      writes[index]   = 0;
    end
  end
{"".join(blocks)}

  // Counts up to the end of the run, after the one accepted start
  always @(posedge done) begin
    #1.0;
    $display("bist: status at %0d done %b pass %b fail %b", $rtoi($realtime * 1000.0), done, pass, fail);
    for (index = 0; index < 7; index = index + 1)
      $display("bist: macro %0d cycles %0d accesses %0d reads %0d writes %0d",
               index, cycles[index], accesses[index], reads[index], writes[index]);
  end

endmodule
"""
    Path(path).write_text(text)


# ============================================================================
# Check
# ============================================================================

def check(args):
    netlist = Netlist(args.netlist)
    macros = find_macros(netlist, args.memories)
    done = status_bits(netlist, args.mbist, "bist_done")
    passed = status_bits(netlist, args.mbist, "bist_pass", 7)
    failed = status_bits(netlist, args.mbist, "bist_fail", 7)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    probe = work / "bist_probe.sv"
    write_probe(probe, args, macros, done, passed, failed)
    files = chip_sim.write_file_list(work / "memory_bist.f",
                                     args.models + [args.netlist] + args.bench + [str(probe)])
    log = work / "bist.log"

    # A failing BIST fails the bench's result check, and the run is still read
    _, end_ps = chip_sim.run(args.simulator, log, files, [args.bench_top, "bist_probe"],
                             defines=args.defines, libraries=args.bench_library, seed=args.seed,
                             plusargs=["+test=bist"] + args.plusargs, allow_errors=True)
    verdict = chip_sim.bench_verdict(log)
    if verdict is None:
        raise CheckError(f"{log}: the bench gave no verdict")

    lines = log.read_text(errors="replace").splitlines()
    statuses = [match for line in lines if (match := STATUS_LINE.fullmatch(line.strip()))]
    counts = {}
    for line in lines:
        match = MACRO_LINE.fullmatch(line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            counts[values[0]] = values[1:]
    bench_reads = [match for line in lines if (match := BENCH_READ.fullmatch(line.strip()))]
    figures = [int(match.group(1)) for line in lines if (match := FIGURE.fullmatch(line.strip()))]
    placed = [line.strip() for line in lines if line.strip().startswith("sram_fault: ")]

    faults = []
    if len(statuses) != 1 or sorted(counts) != list(range(len(MACROS))):
        raise CheckError(f"{log}: {len(statuses)} BIST ends logged, expected one with seven macros")
    status = statuses[0]
    pass_bits = status.group(3)[::-1]
    fail_bits = status.group(4)[::-1]
    known = set(status.group(2) + status.group(3) + status.group(4)) <= {"0", "1"}
    register = "unknown"
    if known:
        register = f"{int(status.group(2)) << 17 | int(status.group(4), 2) << 8 | int(status.group(3), 2):08x}"

    print(f"memory_bist: netlist {args.netlist}, bench test=bist, seed {args.seed}, four-state from X, "
          f"{end_ps / 1e6:.1f} us")
    for line in placed:
        print(f"memory_bist: fault model: {line}")
    print(f"memory_bist: BIST done at {int(status.group(1)) / 1e6:.3f} us after "
          f"{figures[0] if figures else 'no'} clk cycles from the start write; "
          f"BIST_STATUS from its flops {register}")
    print(f"{'bit':>4}  {'macro':<18}{'instance':<50}{'words':>6}{'cycles':>8}{'reads':>7}{'writes':>7}"
          f"  result")
    for macro in macros:
        bit = macro["bit"]
        cycles, accesses, reads, writes = counts[bit]
        result = {("1", "0"): "pass", ("0", "1"): "fail"}.get((pass_bits[bit], fail_bits[bit]),
                                                              f"pass {pass_bits[bit]} fail {fail_bits[bit]}")
        print(f"{bit:>4}  {macro['title']:<18}{macro['instance']:<50}{macro['words']:>6}{cycles:>8}"
              f"{reads:>7}{writes:>7}  {result}")
        if result != "pass":
            faults.append(f"{macro['title']} ({macro['instance']}): BIST reports {result}")
        if accesses != reads + writes:
            faults.append(f"{macro['title']} ({macro['instance']}): {accesses - reads - writes} accesses "
                          f"neither read nor write")
        if reads != MARCH_READS * macro["words"] or writes != MARCH_WRITES * macro["words"]:
            faults.append(f"{macro['title']} ({macro['instance']}): {reads} reads and {writes} writes, "
                          f"March C- makes {MARCH_READS * macro['words']} of each")

    # The bench reads BIST_STATUS over SPI and compares it with all seven
    # passing, so its read must agree with the flops
    if status.group(2) != "1":
        faults.append("BIST_STATUS.done not set at the end of the run")
    if bench_reads:
        read = bench_reads[0].group(1).lower()
        print(f"memory_bist: the bench read BIST_STATUS {read} over SPI, expected "
              f"{bench_reads[0].group(2).lower()}")
        if read != register:
            faults.append(f"the bench read BIST_STATUS {read}, its flops hold {register}")
    elif verdict == "BENCH PASS":
        print("memory_bist: the bench read BIST_STATUS 0002007f over SPI, as expected")
        if register != "0002007f":
            faults.append(f"the bench passed with BIST_STATUS flops at {register}")
    print(f"memory_bist: bench verdict {verdict}")
    if verdict != "BENCH PASS":
        errors = [line for line in chip_sim.log_errors(log, 20)
                  if "bist: result" not in line and not line.startswith("BENCH ")]
        faults.append("the bench run failed" + (f": {errors[0]}" if errors else " on the BIST result"))
    return faults


if __name__ == "__main__":
    sys.exit(main())
