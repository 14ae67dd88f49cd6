// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int PORT_BITS = 52;
  localparam int MAX_CHAINS = 52;
  localparam realtime PERIOD_NS = 5.0;
  localparam realtime RASTER_OFFSET_NS = 1.7;
  localparam int GAP = 4;
  localparam int TAIL = 8;
  localparam int SHOW_ERRORS = 3;

  logic core_clk = 1'b0;
  logic raster_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORT_BITS-1:0] scan_in = '0;
  wire  [PORT_BITS-1:0] scan_out;

  // Design in shift, every functional input at 0 but the resets. They are held inactive,
  // since a low core_rst_n holds the lane's SRAM enables off by itself and would hide an
  // SRAM access in shift.
`ifdef SCAN_FLUSH_TOP
  caribou_bin dut (
    .core_clk      (core_clk),
    .raster_clk    (raster_clk),
    .core_rst_n    (1'b1),
    .raster_rst_n  (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .export_valid  (1'b0),
    .export_ready  (),
    .export_data   ('0),
    .refetch_valid (),
    .refetch_ready (1'b0),
    .refetch_data  ()
  );
`else
  bin_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:0]),
    .scan_out   (scan_out[9:0]),
    .slot_valid (1'b0),
    .slot_ready (),
    .slot_data  ('0),
    .prim_valid (),
    .prim_ready (1'b0),
    .prim_data  ()
  );
  assign scan_out[PORT_BITS-1:10] = '0;
`endif

  // Chain table: port bit, clock (0 core, 1 raster), output inverted, index, shifts from port to port
  logic [63:0] table_words [MAX_CHAINS];
  int chain_count;
  int bit_of [MAX_CHAINS];
  bit raster_of [MAX_CHAINS];
  bit invert_of [MAX_CHAINS];
  int index_of [MAX_CHAINS];
  int length_of [MAX_CHAINS];
  int longest;
  int alternate_cycles;
  int last_cycle;

  int mismatches [MAX_CHAINS];
  int first_bad [MAX_CHAINS];
  bit one_seen [MAX_CHAINS];
  int cycle [2];
  bit done [2];
  bit uses [2];

  int sram_watched;
  int sram_edges [string];
  int sram_unknown [string];
  int sram_cycles;
  realtime sram_last_edge = -1.0;

  // Alternate for longer than any chain, so every flop holds both values, then walk a single one.
  // The one leaves each chain a cycle after its neighbour, so that swapped chains differ.
  function automatic bit pattern(int n, int index);
    if (n < 0) return 1'b0;
    if (n < alternate_cycles) return 1'((n + index) % 2);
    return n == alternate_cycles + GAP + index;
  endfunction

  // Read the table
  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path) || !$value$plusargs("chain_count=%d", chain_count)) begin
      $display("SCAN FLUSH FAIL: give +chains=FILE and +chain_count=N");
      $fatal(1, "no chain table");
    end
    for (int c = 0; c < MAX_CHAINS; c++) table_words[c] = 'x;
    $readmemh(path, table_words);
    longest = 0;
    for (int c = 0; c < chain_count; c++) begin
      if ($isunknown(table_words[c])) begin
        $display("SCAN FLUSH FAIL: chain table %s has no row %0d", path, c);
        $fatal(1, "short chain table");
      end
      bit_of[c] = int'(table_words[c][63:56]);
      raster_of[c] = table_words[c][48];
      invert_of[c] = table_words[c][40];
      index_of[c] = int'(table_words[c][39:32]);
      length_of[c] = int'(table_words[c][31:0]);
      if (length_of[c] > longest) longest = length_of[c];
      uses[raster_of[c]] = 1;
    end
    alternate_cycles = longest + TAIL;
    last_cycle = alternate_cycles + GAP + chain_count + longest + TAIL;
    $display("%0d chains, longest %0d, %0d shift cycles", chain_count, longest, last_cycle);
  end

  // SRAM enables, reported by every macro model
  task automatic sram_watch(string name);
    sram_watched++;
  endtask

  // Count each clock edge in shift at which a macro sees an enable at 1 or unknown
  task automatic sram_enable(string name, string pin, logic value);
    if (scan_en !== 1'b1) return;
    if (!sram_edges.exists(name)) begin
      sram_edges[name] = 0;
      sram_unknown[name] = 0;
      $display("SRAM ACCESS %s: %s at %b in shift, first at %0.3f ns", name, pin, value, $realtime);
    end
    sram_edges[name]++;
    if (value !== 1'b1) sram_unknown[name]++;
    if ($realtime != sram_last_edge) sram_cycles++;
    sram_last_edge = $realtime;
  endtask

  // Clocks at the shift rate, the raster clock offset from the core clock
  initial forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial begin
    #(RASTER_OFFSET_NS);
    forever #(PERIOD_NS / 2.0) raster_clk = ~raster_clk;
  end

  // Compare and drive every chain of one clock, half a cycle from its edges
  task automatic step(int domain);
    int n;
    n = cycle[domain];
    for (int c = 0; c < chain_count; c++) begin
      if (int'(raster_of[c]) != domain) continue;
      if (n >= length_of[c]) begin
        logic seen;
        logic wanted;
        seen = scan_out[bit_of[c]];
        wanted = pattern(n - length_of[c], index_of[c]) ^ invert_of[c];
        if (seen !== wanted) begin
          if (mismatches[c] == 0) first_bad[c] = n;
          if (mismatches[c] < SHOW_ERRORS)
            $display("ERROR chain %0d: shift %0d, scan_out %b, expected %b", bit_of[c], n, seen, wanted);
          mismatches[c]++;
        end else if (n == length_of[c] + alternate_cycles + GAP + index_of[c]) begin
          one_seen[c] = 1;
          $display("chain %0d: walking one out after exactly %0d shifts", bit_of[c], length_of[c]);
        end
      end
      scan_in[bit_of[c]] = pattern(n, index_of[c]);
    end
    cycle[domain] = n + 1;
    if (n % 1000 == 0 && n > 0)
      $display("%s: %0d of %0d shift cycles", domain ? "raster_clk" : "core_clk", n, last_cycle);
    if (n == last_cycle) done[domain] = 1;
  endtask

  always @(negedge core_clk) if (uses[0] && !done[0]) step(0);
  always @(negedge raster_clk) if (uses[1] && !done[1]) step(1);

  // Judge every chain once both clocks are through
  initial begin
    int failed;
    wait (chain_count > 0);
    wait ((done[0] || !uses[0]) && (done[1] || !uses[1]));
    failed = 0;
    for (int c = 0; c < chain_count; c++) begin
      if (mismatches[c] == 0 && one_seen[c]) begin
        $display("chain %0d: %0d shifts, %s, pass", bit_of[c], length_of[c], invert_of[c] ? "inverted" : "true");
      end else begin
        failed++;
        $display("chain %0d: %0d shifts, FAIL with %0d mismatches from shift %0d", bit_of[c], length_of[c],
                 mismatches[c], first_bad[c]);
      end
    end

    // Judge the SRAMs
    foreach (sram_edges[name])
      $display("sram %s: %0d edges with an enable in shift, %0d of them unknown", name, sram_edges[name],
               sram_unknown[name]);
    $display("sram: %0d macros watched, %0d accessed in shift, in %0d clock cycles", sram_watched,
             sram_edges.num(), sram_cycles);

    if (failed == 0 && sram_edges.num() == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains, %0d of %0d SRAM macros accessed in shift", failed, chain_count,
               sram_edges.num(), sram_watched);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
