#!/usr/bin/env python3
# =============================================================================
# make_bench.py  Scan shift bench for a parowan_ec netlist
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TOP = "parowan_ec"
CHAINS = 8
RING_CHAINS = (7,)
LIMIT = 20000
PATTERN = 64

POWER = re.compile(r"^(VPWR|VPB|VDD|vccd\d*|vdd\w*)$")
GROUND = re.compile(r"^(VGND|VNB|VSS|vssd\d*|vss\w*)$")
DIRECTION = re.compile(r"\b(input|output|inout)\b")
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg|tri)?\s*(?:signed\s*)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")

# Inputs held high in shift mode. Every other input is tied low, and supply
# pins, where a netlist has them, to their rail.
TIED = {"rst_n": "1'b1", "ring_rst_n": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1"}
DRIVEN = {"clk", "ring_clk", "scan_in"}


class BenchError(Exception):
    pass


# =============================================================================
# Netlist ports
# =============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def top_ports(netlist):
    text = strip_comments(netlist.read_text(errors="replace"))
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise BenchError(f"no module {TOP} in {netlist}")
    body = match.group(1)

    header_end = body.find(";")
    header = body[:header_end]
    header = re.sub(r"^\s*#\s*\(.*?\)\s*(?=\()", "", header, flags=re.S)

    ports = {}
    if DIRECTION.search(header):
        # ANSI header: the direction and range carry over to the next names
        direction, msb, lsb = None, None, None
        for item in header.strip().lstrip("(").rstrip(")").split(","):
            found = DECLARATION.search(item + ";")
            if found and found.group(1):
                direction, msb, lsb = found.group(1), found.group(2), found.group(3)
                name = found.group(4).split()[-1]
            else:
                name = item.split()[-1] if item.split() else ""
            if direction is None or not name:
                raise BenchError(f"cannot read the header of {TOP}: {item.strip()}")
            ports[name] = (direction, msb, lsb)
    else:
        for found in DECLARATION.finditer(body[header_end + 1:]):
            for name in found.group(4).split(","):
                name = name.strip()
                if name:
                    ports[name] = (found.group(1), found.group(2), found.group(3))
        listed = [name.strip() for name in header.strip().lstrip("(").rstrip(")").split(",") if name.strip()]
        missing = [name for name in listed if name not in ports]
        if missing:
            raise BenchError(f"ports without a declaration in {TOP}: {', '.join(missing)}")
    return ports


def width(port):
    _, msb, lsb = port
    return 1 if msb is None else abs(int(msb) - int(lsb)) + 1


def check_ports(ports):
    for name in ("clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en"):
        if ports.get(name, ("",))[0] != "input" or width(ports[name]) != 1:
            raise BenchError(f"{TOP} has no one-bit input {name}")
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if name not in ports or ports[name][0] != direction:
            raise BenchError(f"{TOP} has no {direction} {name}")
        if width(ports[name]) != CHAINS:
            raise BenchError(f"{name} is {width(ports[name])} bits wide, the block has {CHAINS} chains")


# =============================================================================
# Bench text
# =============================================================================

def connections(ports):
    declarations = []
    lines = []
    for name, port in ports.items():
        direction = port[0]
        bits = width(port)
        if name in DRIVEN or name == "scan_out":
            value = name
        elif direction == "input":
            if name in TIED:
                value = TIED[name]
            elif POWER.match(name):
                value = f"{bits}'b" + "1" * bits
            else:
                value = f"{bits}'b0"
        elif direction == "inout" and (POWER.match(name) or GROUND.match(name)):
            value = f"{bits}'b" + ("1" if POWER.match(name) else "0") * bits
        else:
            value = f"open_{name}"
            declarations.append(f"  wire [{bits - 1}:0] open_{name};")
        lines.append(f"    .{name:<16}({value})")
    return declarations, ",\n".join(lines)


BENCH = """\
// =============================================================================
// scan_shift_tb.sv  Generated scan shift bench of {top}
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS  = {chains};
  localparam int  LIMIT   = {limit};
  localparam int  PATTERN = {pattern};
  localparam int  HISTORY = LIMIT + PATTERN + 2;

  // The flush is twice the limit, so that a chain up to that length is
  // clean and reported as too long rather than as a wrong pattern.
  localparam int  FLUSH   = 2 * LIMIT;
  localparam real HALF_NS = 20.0;

  localparam logic [CHAINS-1:0] RING_CHAIN = {chains}'b{ring_mask};

  // Flop counts found by tracing the netlist, 0 where the trace failed
  localparam int TRACED [CHAINS] = '{{{traced}}};

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;
{declarations}

  {top} dut (
{connections}
  );

  // ===========================================================================
  // Shift cycles
  // ===========================================================================

  // scan_in changes with the falling edge and scan_out is read before the
  // next rising edge, so out(t) = in(t - length + 1).
  task automatic shift(input bit core, input bit ring);
    #(HALF_NS);
    clk      = core;
    ring_clk = ring;
    #(HALF_NS);
    clk      = 1'b0;
    ring_clk = 1'b0;
  endtask

  task automatic flush();
    scan_in = '0;
    repeat (FLUSH) shift(1'b1, 1'b1);
  endtask

  // ===========================================================================
  // Marker and pattern
  // ===========================================================================

  int unsigned random_state = 32'h5eed_0001;
  bit          history [CHAINS][HISTORY];
  int          length [CHAINS];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  bit          idle [CHAINS];

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[16];
  endfunction

  // A single one goes in first and random bits follow it. The first change
  // at scan_out is therefore the marker, whatever the pattern holds, and
  // an inverting chain shows up as an idle level of one.
  task automatic measure(input bit core, input bit ring, input logic [CHAINS-1:0] chains);
    int cycle;
    bit busy;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = 0;
      compared[chain] = 0;
      wrong[chain]    = 0;
      idle[chain]     = scan_out[chain];
      history[chain][0] = 1'b1;
      for (int index = 1; index < HISTORY; index++) history[chain][index] = random_bit();
    end

    busy = 1'b1;
    for (cycle = 0; cycle < HISTORY && busy; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = chains[chain] & history[chain][cycle];
      shift(core, ring);

      busy = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!chains[chain]) continue;
        if (length[chain] == 0) begin
          if (scan_out[chain] !== idle[chain]) length[chain] = cycle + 1;
        end
        if (length[chain] != 0 && compared[chain] <= PATTERN) begin
          if ((scan_out[chain] ^ idle[chain]) !== history[chain][cycle - length[chain] + 1])
            wrong[chain]++;
          compared[chain]++;
        end
        if (length[chain] == 0 ? cycle + 1 < LIMIT : compared[chain] <= PATTERN) busy = 1'b1;
      end
    end
    scan_in = '0;
  endtask

  // ===========================================================================
  // Chains on their own clock, then both clocks for the failures
  // ===========================================================================

  function automatic string clock_name(int chain);
    return RING_CHAIN[chain] ? "ring_clk" : "clk";
  endfunction

  logic [CHAINS-1:0] lost  = '0;
  int                flops = 0;
  int                fails = 0;

  task automatic judge(input logic [CHAINS-1:0] chains);
    string note;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chains[chain]) continue;
      if (length[chain] == 0) begin
        lost[chain] = 1'b1;
      end else if (wrong[chain] != 0) begin
        $display("FAIL scan_shift: chain %0d (%s): first change out after %0d cycles, then %0d of %0d pattern bits wrong",
                 chain, clock_name(chain), length[chain], wrong[chain], PATTERN);
        fails++;
      end else if (TRACED[chain] != 0 && length[chain] != TRACED[chain]) begin
        $display("FAIL scan_shift: chain %0d (%s): marker out after %0d cycles, but the trace found %0d flops",
                 chain, clock_name(chain), length[chain], TRACED[chain]);
        fails++;
      end else begin
        note = "";
        if (idle[chain]) note = ", inverting";
        $display("PASS scan_shift: chain %0d (%s): %0d flops, marker and %0d pattern bits out after %0d cycles%s",
                 chain, clock_name(chain), length[chain], PATTERN, length[chain], note);
        flops += length[chain];
      end
    end
  endtask

  initial begin
    flush();
    measure(1'b1, 1'b0, ~RING_CHAIN);
    judge(~RING_CHAIN);
    measure(1'b0, 1'b1, RING_CHAIN);
    judge(RING_CHAIN);

    // A chain that shifts only with both clocks running holds flops of both.
    if (lost != '0) begin
      flush();
      measure(1'b1, 1'b1, lost);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!lost[chain]) continue;
        if (length[chain] != 0 && wrong[chain] == 0)
          $display("FAIL scan_shift: chain %0d does not shift on %s alone but does on both clocks, so it mixes clk and ring_clk flops",
                   chain, clock_name(chain));
        else
          $display("FAIL scan_shift: chain %0d (%s): no marker within %0d cycles, the chain is broken or longer than %0d flops",
                   chain, clock_name(chain), LIMIT, LIMIT);
        fails++;
      end
    end

    $display("scan_shift: %0d flops in %0d passing chains, %0d failing chains", flops, CHAINS - fails, fails);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=f"Write the scan shift bench for a {TOP} netlist.")
    parser.add_argument("netlist")
    parser.add_argument("bench")
    parser.add_argument("--chains", help="chain report of trace_chains.py, whose flop counts the bench expects")
    arguments = parser.parse_args()

    try:
        netlist = Path(arguments.netlist)
        if not netlist.is_file():
            raise BenchError(f"missing netlist {netlist}")
        ports = top_ports(netlist)
        check_ports(ports)
        traced = [0] * CHAINS
        if arguments.chains:
            for entry in json.loads(Path(arguments.chains).read_text())["chains"]:
                traced[entry["chain"]] = entry["flops"]
    except (BenchError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    declarations, text = connections(ports)
    ring_mask = "".join("1" if chain in RING_CHAINS else "0" for chain in reversed(range(CHAINS)))
    Path(arguments.bench).write_text(BENCH.format(
        top=TOP, chains=CHAINS, limit=LIMIT, pattern=PATTERN, ring_mask=ring_mask,
        traced=", ".join(str(count) for count in traced),
        declarations="\n".join(declarations), connections=text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
