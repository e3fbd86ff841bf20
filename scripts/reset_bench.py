import argparse
import pathlib
import re
import sys

# PORT CLASSES
# Every port of the netlist must fall in one class, so that a new port is never left out of the check.
CLOCKS = {"dclk": (12.5, 0.0), "fclk": (11.111, 3.1), "pclk": (20.0, 7.3)}
RESETS = {"drst_n": "dclk", "frst_n": "fclk", "presetn": "pclk"}
CONTROL_OUTPUTS = ["smp_gclk_en", "smp_fstart", "pt_out_valid", "apb_pready", "apb_pslverr", "apb_irq", "scan_out"]
DATA_OUTPUTS = ["smp_data", "pt_out_data", "apb_prdata"]
INPUTS = ["lane_data", "lane_valid", "lane_somf", "sysref", "pt_in_data", "pt_in_valid", "apb_psel",
          "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "scan_en", "test_mode", "scan_in"]

BENCH = """`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [31:0] ID_VALUE = 32'h4A544C01;
  localparam int RUN_CYCLES = {run_cycles};   // dclk cycles before the single resets

  // PORTS
{declarations}

  kilgore_jtl dut (
{connections}
  );

  // CLOCKS
{clock_processes}

  // IDLE INPUTS
  // Test ports are off. Lane octets and pass-through words are known but unused; lane_somf and the APB
  // address, write and data are left unknown while nothing qualifies them.
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    lane_valid = '0;
    lane_somf = 'x;
    sysref = 1'b0;
    pt_in_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    lane_data = '0;
    pt_in_data = '0;
  end

  always @(negedge dclk)
    for (int i = 0; i < 8; i++)
      lane_data[32*i +: 32] = $urandom;

  always @(negedge fclk)
    for (int i = 0; i < 5; i++)
      pt_in_data[32*i +: 32] = $urandom;

  // CONTROL OUTPUTS
  // Judged at every falling clock edge once every reset has been held for a few cycles of its clock.
  bit judging = 1'b0;
  int errors = 0;
  int unknown_samples [string];
  real known_from [string];

  // Narrower outputs are widened with known zeros.
  task automatic judge(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name))
        $display("[%0t] ERROR %s is %b after its reset has acted", $time, name, value);
      unknown_samples[name] = unknown_samples.exists(name) ? unknown_samples[name] + 1 : 1;
      errors++;
    end
  endtask

  task automatic note_known(input string name, input logic [7:0] value);
    if (!known_from.exists(name) && !$isunknown(value))
      known_from[name] = $realtime;
  endtask

  always @(negedge dclk or negedge fclk or negedge pclk) begin
{note_lines}
    if (judging) begin
{judge_lines}
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      #1;
      if (apb_pready === 1'b1)
        break;
      if (++waited == 50) begin
        $display("[%0t] ERROR no response to the access at 0x%03h", $time, addr);
        errors++;
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic read_register(input logic [11:0] addr, input string name, input logic slverr_expected);
    logic [31:0] data;
    logic slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr);
    $display("read %s (0x%03h): 0x%08h, pslverr %b", name, addr, data, slverr);
    if (slverr !== slverr_expected) begin
      $display("[%0t] ERROR pslverr %b on %s, %b expected", $time, slverr, name, slverr_expected);
      errors++;
    end
    if (!slverr_expected && $isunknown(data)) begin
      $display("[%0t] ERROR read data of %s unknown", $time, name);
      errors++;
    end
    if (addr == 12'h000 && data !== ID_VALUE) begin
      $display("[%0t] ERROR ID reads 0x%08h", $time, data);
      errors++;
    end
  endtask

  task automatic pass_words(input int count);
    repeat (count) begin
      @(negedge fclk);
      pt_in_valid = 1'b1;
    end
    @(negedge fclk);
    pt_in_valid = 1'b0;
  endtask

  // One reset asserted for a few cycles of its clock, between clock edges, while the others run.
  task automatic pulse_reset(input string name);
    case (name)
      "drst_n": begin
        @(negedge dclk); #1.7 drst_n = 1'b0;
        repeat (6) @(negedge dclk); #1.7 drst_n = 1'b1;
      end
      "frst_n": begin
        @(negedge fclk); #1.3 frst_n = 1'b0;
        repeat (6) @(negedge fclk); #1.3 frst_n = 1'b1;
      end
      default: begin
        @(negedge pclk); #2.9 presetn = 1'b0;
        repeat (6) @(negedge pclk); #2.9 presetn = 1'b1;
      end
    endcase
    $display("[%0t] %s asserted and released", $time, name);
  endtask

  // SEQUENCE
  int dut_cycles = 0;
  always @(posedge dclk)
    dut_cycles++;

  initial begin
    logic [31:0] unused;
    logic slverr;
    drst_n = 1'b0;
    frst_n = 1'b0;
    presetn = 1'b0;
    #100;
    judging = 1'b1;
    #101.7 drst_n = 1'b1;
    #31.4 frst_n = 1'b1;
    #27.9 presetn = 1'b1;
    $display("[%0t] resets released", $time);

    repeat (20) @(negedge pclk);
    read_register(12'h000, "ID", 1'b0);
    read_register(12'h008, "STATUS", 1'b0);
    read_register(12'h00C, "ERROR", 1'b0);
    apb_access(1'b1, 12'h010, 32'h0000FF07, unused, slverr);
    read_register(12'h010, "IRQ_ENABLE", 1'b0);
    read_register(12'h020, "MODE_FRAME", 1'b0);
    read_register(12'h040, "ACTIVE_FRAME", 1'b0);
    read_register(12'hFF0, "an unmapped address", 1'b1);
    pass_words(8);
    @(negedge dclk);
    while (dut_cycles < RUN_CYCLES)
      @(negedge dclk);

    pulse_reset("drst_n");
    repeat (60) @(negedge dclk);
    pulse_reset("frst_n");
    pass_words(4);
    repeat (60) @(negedge fclk);
    pulse_reset("presetn");
    repeat (20) @(negedge pclk);
    read_register(12'h008, "STATUS", 1'b0);
    repeat (60) @(negedge pclk);
    finish_run();
  end

  // REPORT
  task automatic finish_run();
{data_lines}
    foreach (known_from[name])
      $display("%s first known at %0.1f ns", name, known_from[name]);
    foreach (unknown_samples[name])
      $display("%s unknown in %0d samples after its reset", name, unknown_samples[name]);
    $display("%0d dclk cycles, %0d errors", dut_cycles, errors);
    if (errors == 0) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL");
    $fatal(1, "control outputs unknown after reset");
  endtask

  initial begin
    #200000;
    $display("ERROR bench timed out");
    $display("RESET X FAIL");
    $fatal(1, "time-out");
  end

endmodule
"""


def read_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
            elif ports and re.match(r"\s*(wire|sky130)", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description="Write the four-state reset bench for a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist under test")
    parser.add_argument("--out", required=True, help="bench to write")
    parser.add_argument("--cycles", type=int, default=400, help="dclk cycles before the single resets")
    args = parser.parse_args()

    if not pathlib.Path(args.netlist).is_file():
        sys.exit(f"missing {args.netlist}")
    ports = read_ports(args.netlist)
    known = set(CLOCKS) | set(RESETS) | set(CONTROL_OUTPUTS) | set(DATA_OUTPUTS) | set(INPUTS)
    if set(ports) != known:
        sys.exit(f"{args.netlist}: ports not in the bench {sorted(set(ports) - known)}, "
                 f"missing from the netlist {sorted(known - set(ports))}")
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        if ports[name][0] != "output":
            sys.exit(f"{args.netlist}: {name} is not an output")
    for name in CONTROL_OUTPUTS:
        if ports[name][1] > 8:
            sys.exit(f"{args.netlist}: control output {name} is wider than 8 bits")

    def vector(name):
        width = ports[name][1]
        return f"[{width - 1}:0] " if width > 1 else ""

    declarations = []
    for name in ports:
        kind = "wire " if ports[name][0] == "output" else "logic"
        initial = " = 1'b0" if name in CLOCKS else ""
        declarations.append(f"  {kind} {vector(name)}{name}{initial};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    clock_processes = "\n".join(
        f"  initial begin\n    #{offset};\n    forever #({period} / 2.0) {name} = ~{name};\n  end"
        for name, (period, offset) in CLOCKS.items())
    note_lines = "\n".join(f'    note_known("{name}", {name});' for name in CONTROL_OUTPUTS)
    judge_lines = "\n".join(f'      judge("{name}", {name});' for name in CONTROL_OUTPUTS)
    data_lines = "\n".join(
        f'    $display("{name}: %0d of {ports[name][1]} bits unknown (not judged)", $countbits({name}, 1\'bx, 1\'bz));'
        for name in DATA_OUTPUTS)

    bench = BENCH.format(run_cycles=args.cycles, declarations="\n".join(declarations), connections=connections,
                         clock_processes=clock_processes, note_lines=note_lines, judge_lines=judge_lines,
                         data_lines=data_lines)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(bench)


if __name__ == "__main__":
    main()
