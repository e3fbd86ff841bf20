import argparse
import pathlib
import re
import sys

CLOCKS = ("dclk", "fclk", "pclk")
PERIOD_NS = 40
OFFSET_NS = {"dclk": 0, "fclk": 7, "pclk": 13}
PATTERN_BITS = 512

BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int PATTERN = {pattern};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int CYCLES = {cycles};

  // PORTS
  logic         dclk = 1'b0;
  logic         fclk = 1'b0;
  logic         pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [383:0] smp_data;
  wire          smp_fstart;
  wire          smp_gclk_en;
  wire  [159:0] pt_out_data;
  wire          pt_out_valid;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;

  kilgore_jtl dut (
    .dclk        (dclk),
    .drst_n      (1'b1),
    .lane_data   (256'd0),
    .lane_valid  (8'd0),
    .lane_somf   (8'd0),
    .sysref      (1'b0),
    .smp_data    (smp_data),
    .smp_fstart  (smp_fstart),
    .smp_gclk_en (smp_gclk_en),
    .fclk        (fclk),
    .frst_n      (1'b1),
    .pt_in_data  (160'd0),
    .pt_in_valid (1'b0),
    .pt_out_data (pt_out_data),
    .pt_out_valid(pt_out_valid),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
{clock_processes}

  wire [CHAINS-1:0] chain_clock = {{{chain_clocks}}};

  // SHIFT
  // Each chain takes its next bit and gives up its output on the falling edge of its own clock, away from
  // the rising edges of all three.
  logic pattern  [CHAINS][PATTERN];
  logic observed [CHAINS][CYCLES];
  int   steps    [CHAINS];

  initial
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < PATTERN; i++)
        pattern[c][i] = $urandom_range(1, 0);

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    initial begin
      steps[c] = 0;
      while (steps[c] < CYCLES) begin
        @(negedge chain_clock[c]);
        observed[c][steps[c]] = scan_out[c];
        scan_in[c] = steps[c] < PATTERN ? pattern[c][steps[c]] : 1'b0;
        steps[c]++;
      end
    end
  end

  // CHECK
  function automatic int matching_bits(int c, int lag);
    int count = 0;
    for (int i = 0; i < PATTERN; i++)
      if (observed[c][lag + i] === pattern[c][i])
        count++;
    return count;
  endfunction

  function automatic int found_lag(int c);
    for (int lag = 0; lag + PATTERN <= CYCLES; lag++)
      if (matching_bits(c, lag) == PATTERN)
        return lag;
    return -1;
  endfunction

  initial begin
    int failed = 0;
    for (int c = 0; c < CHAINS; c++)
      wait (steps[c] >= CYCLES);
    for (int c = 0; c < CHAINS; c++) begin
      int good = matching_bits(c, LENGTH[c]);
      if (good == PATTERN) begin
        $display("chain %0d: %0d bits back after %0d shifts", c, PATTERN, LENGTH[c]);
      end else begin
        int lag = found_lag(c);
        failed++;
        if (lag >= 0)
          $display("chain %0d: ERROR pattern back after %0d shifts, chain file gives %0d", c, lag, LENGTH[c]);
        else
          $display("chain %0d: ERROR %0d of %0d bits back after %0d shifts, and no other shift count matches",
                   c, good, PATTERN, LENGTH[c]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
      $finish;
    end
    $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
"""


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields and fields[0] == "chain":
                number, clock, plain, gated = int(fields[1]), fields[2], int(fields[3]), int(fields[4])
                if clock not in CLOCKS:
                    sys.exit(f"{path}: chain {number} on unknown clock {clock}")
                chains[number] = {"clock": clock, "plain": plain, "gated": gated, "names": []}
            elif fields and chains:
                chains[number]["names"].append(fields[0])
    return chains


def netlist_chains(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"output\s+\[(\d+):0\]\s+scan_out\s*;", text)
    if not match:
        sys.exit(f"{path}: no scan_out port")
    return int(match.group(1)) + 1


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench from the chain listing.")
    parser.add_argument("--chains", required=True, help="chain listing written by the stitch")
    parser.add_argument("--netlist", required=True, help="netlist under test")
    parser.add_argument("--out", required=True, help="bench to write")
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not pathlib.Path(path).is_file():
            sys.exit(f"missing {path}")
    chains = read_chains(args.chains)
    count = netlist_chains(args.netlist)
    if sorted(chains) != list(range(count)):
        sys.exit(f"{args.chains}: chains {sorted(chains)}, netlist has {count}")
    for number, chain in chains.items():
        if len(chain["names"]) != chain["plain"] + chain["gated"]:
            sys.exit(f"{args.chains}: chain {number} lists {len(chain['names'])} flops, "
                     f"header gives {chain['plain']} + {chain['gated']}")

    # The lockup latch in front of the gated part is open while the clock is low, so it adds no shift.
    lengths = [chains[c]["plain"] + chains[c]["gated"] for c in range(count)]
    clock_processes = "\n".join(
        f"  initial begin\n    #{OFFSET_NS[clock]};\n    forever #{PERIOD_NS // 2} {clock} = ~{clock};\n  end"
        for clock in CLOCKS)
    bench = BENCH.format(
        chains=count,
        pattern=PATTERN_BITS,
        lengths=", ".join(str(length) for length in lengths),
        cycles=max(lengths) + PATTERN_BITS + 8,
        clock_processes=clock_processes,
        chain_clocks=", ".join(chains[c]["clock"] for c in reversed(range(count))))
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(bench)
    for c in range(count):
        chain = chains[c]
        gated = f" ({chain['plain']} + {chain['gated']} behind the lockup latch)" if chain["gated"] else ""
        print(f"chain {c} on {chain['clock']}: {lengths[c]} flops{gated}")


if __name__ == "__main__":
    main()
