// Shift test of the stitched scan chains of one level
`timescale 1ns/1ps
module scan_shift_tb;

  parameter string LEVEL = "asof_lane";
  parameter int PATTERN_BITS = 256;
  parameter real PERIOD_NS = 10.0;
  parameter int MAX_REPORTS = 5;

  localparam int CHAINS = LEVEL == "asof_engine" ? 9 : 2;
  localparam int PARTITION_CHAINS = 2;

  logic clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Only the clocks, resets and test ports are driven. In shift every scan
  // flop takes its scan input, so the functional inputs stay open.
  generate
    if (LEVEL == "asof_engine") begin : g_top
      asof_engine dut (
        .clk        (clk),
        .ring_clk   (clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
      );
    end else if (LEVEL == "asof_dist") begin : g_dist
      asof_dist dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
      );
    end else if (LEVEL == "asof_lane") begin : g_lane
      asof_lane dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
      );
    end else begin : g_unknown
      initial $fatal(1, "no level %s", LEVEL);
    end
  endgenerate

  int errors;

  // Flops per chain from a chain record, whose lines read "chain position instance"
  function automatic void read_chains(input string option, input int chains, output int length[]);
    string path;
    string line;
    string flop;
    int file;
    int chain;
    int position;
    int line_number;
    length = new[chains];
    foreach (length[index]) length[index] = 0;
    if (!$value$plusargs({option, "=%s"}, path)) begin
      $error("no +%s=FILE given", option);
      errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot read %s", path);
      errors++;
      return;
    end
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() == 0 || line == "\n" || line.getc(0) == "#") continue;
      if ($sscanf(line, "%d %d %s", chain, position, flop) != 3 || chain < 0 || chain >= chains) begin
        $error("%s line %0d not read: %s", path, line_number, line);
        errors++;
        continue;
      end

      // Positions count up from 0 along each chain
      if (position != length[chain]) begin
        $error("%s line %0d: chain %0d position %0d, %0d expected", path, line_number, chain, position, length[chain]);
        errors++;
      end
      length[chain]++;
    end
    $fclose(file);
    foreach (length[index]) $display("%s: chain %0d holds %0d flops", path, index, length[index]);
  endfunction

  // Expected length of each chain. At the top, chains 0 and 1 run through the
  // distributor and lane 0, chain 2n+c through lane n; the top's own flops
  // follow.
  int length [];
  int own_length [];
  int lane_length [];
  int dist_length [];

  initial begin
    errors = 0;
    read_chains("chains", CHAINS, own_length);
    length = new[CHAINS];
    if (LEVEL == "asof_engine") begin
      read_chains("lane_chains", PARTITION_CHAINS, lane_length);
      read_chains("dist_chains", PARTITION_CHAINS, dist_length);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length[chain] = own_length[chain];
        if (chain < 2) length[chain] += dist_length[chain] + lane_length[chain];
        else if (chain < 8) length[chain] += lane_length[chain % 2];
      end
    end else begin
      foreach (own_length[chain]) length[chain] = own_length[chain];
    end
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $error("chain %0d has no flops in the record", chain);
        errors++;
      end
    end
  end

  // Shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Each chain gets its own random bit stream. Scan data enters at the falling
  // edge, and every scan flop drives the next one from QN, so after rising
  // edge e the output of a chain of L flops is bit e-L+1 of its stream,
  // inverted when L is odd. Until edge L it is still unknown.
  bit stream [][];
  int compared [];
  int mismatched [];
  int unknown [];
  int edges;
  logic expected;

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #(PERIOD_NS / 4.0);
    if (errors > 0) $fatal(1, "scan shift of %s: chain records not read", LEVEL);

    edges = 0;
    foreach (length[chain]) edges = length[chain] > edges ? length[chain] : edges;
    edges += PATTERN_BITS;
    stream = new[CHAINS];
    compared = new[CHAINS];
    mismatched = new[CHAINS];
    unknown = new[CHAINS];
    foreach (stream[chain]) begin
      stream[chain] = new[edges + 1];
      foreach (stream[chain, bit_index]) stream[chain][bit_index] = $urandom_range(1, 0);
      compared[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
    end

    // Bit e of a stream is set up ahead of rising edge e
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][edge_index];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index < length[chain]) continue;
        expected = stream[chain][edge_index - length[chain] + 1] ^ length[chain][0];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] + mismatched[chain] <= MAX_REPORTS)
            $error("chain %0d, shift %0d: scan_out is %b", chain, edge_index, scan_out[chain]);
        end else if (scan_out[chain] !== expected) begin
          mismatched[chain]++;
          if (unknown[chain] + mismatched[chain] <= MAX_REPORTS)
            $error("chain %0d, shift %0d: scan_out is %b, %b expected", chain, edge_index, scan_out[chain], expected);
        end
      end
    end

    // Summary
    foreach (length[chain]) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               length[chain][0] ? "inverting" : "not inverting", compared[chain], mismatched[chain], unknown[chain]);
      errors += mismatched[chain] + unknown[chain];
      if (compared[chain] < PATTERN_BITS) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end
    end
    if (errors == 0) $display("scan shift of %s passed: %0d chains, %0d shifts", LEVEL, CHAINS, edges);
    else $error("scan shift of %s failed: %0d errors", LEVEL, errors);
    $finish;
  end

endmodule
