// Lane triangle assembler
module lane_assembler (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic [1:0]                         half_busy,
  input  logic [1:0][1:0]                    half_topology,
  input  logic [1:0][8:0]                    half_vertex_count,
  input  logic [1:0][8:0]                    half_index_count,
  input  logic [1:0][31:0]                   half_base,
  input  logic [1:0][1:0]                    half_cull,
  input  logic [1:0][2:0]                    half_bin_shift,
  input  logic [1:0][8:0]                    written,
  output logic [1:0]                         half_release,

  input  logic [8:0]                         index_held,
  input  logic [2:0][7:0]                    index_data,
  output logic                               index_advance,
  output logic [1:0]                         index_advance_count,

  output logic [3:0]                         read_enable,
  output logic [3:0][6:0]                    read_address,
  input  logic [3:0][127:0]                  read_data,

  input  logic                               credit_ok,
  output logic                               issue,

  output logic                               triangle_valid,
  output logic                               triangle_end,
  output logic [2:0][bin_pkg::VTX_OUTCODE_LSB+5:0] triangle_vertex,
  output logic [23:0]                        triangle_indices,
  output logic [1:0]                         triangle_cull,
  output logic [2:0]                         triangle_bin_shift,
  output logic [31:0]                        triangle_base
);

  import bin_pkg::*;

  localparam int RECORD_BITS = VTX_OUTCODE_LSB + 6;

  // Generate vertex numbers in topology order, then one end marker a batch
  logic            gen_half;
  logic            gen_active;
  logic [1:0]      gen_topology;
  logic [8:0]      gen_left;
  logic [7:0]      gen_first;
  logic            gen_odd;
  logic            indexed;
  logic            strip;
  logic            start;
  logic            more;
  logic [1:0]      leftover;
  logic            enough;
  logic            produce;
  logic [2:0][7:0] vertex;

  logic            desc_valid;
  logic            desc_end;
  logic            desc_half;
  logic [2:0][7:0] desc_vertex;
  logic            desc_take;
  logic [1:0]      queue_count;

  // Copy the batch into the generator as it starts. gen_left counts the vertices, or for an
  // indexed list the indices, that no triangle has taken yet.
  assign indexed = gen_topology == TOPO_INDEXED;
  assign strip = gen_topology == TOPO_STRIP;
  assign more = gen_left > 9'd2;
  assign leftover = gen_left[1:0];
  assign enough = !indexed || (more ? index_held >= 9'd3 : index_held >= 9'(leftover));
  assign start = !gen_active && half_busy[gen_half] && queue_count != 2'd2;
  assign produce = gen_active && enough && queue_count != 2'd2;

  always_comb begin
    if (indexed) begin
      vertex = index_data;
    end else if (strip && gen_odd) begin
      vertex[0] = gen_first + 8'd1;
      vertex[1] = gen_first;
      vertex[2] = gen_first + 8'd2;
    end else begin
      vertex[0] = gen_first;
      vertex[1] = gen_first + 8'd1;
      vertex[2] = gen_first + 8'd2;
    end
  end

  // Drop the indices of a finished triangle, and at the end those left over
  assign index_advance = produce && indexed;
  assign index_advance_count = more ? 2'd3 : leftover;

  always_ff @(posedge clk) begin
    if (reset) begin
      gen_half <= 1'b0;
      gen_active <= 1'b0;
    end else if (start) begin
      gen_active <= 1'b1;
    end else if (produce && !more) begin
      gen_active <= 1'b0;
      gen_half <= !gen_half;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gen_topology <= half_topology[gen_half];
      gen_left <= half_topology[gen_half] == TOPO_INDEXED ? half_index_count[gen_half]
                                                          : half_vertex_count[gen_half];
      gen_first <= '0;
      gen_odd <= 1'b0;
    end else if (produce) begin
      if (strip) begin
        gen_left <= gen_left - 9'd1;
        gen_first <= gen_first + 8'd1;
        gen_odd <= !gen_odd;
      end else begin
        gen_left <= gen_left - 9'd3;
        gen_first <= gen_first + 8'd3;
      end
    end
  end

  // Two descriptors wait between the generator and the issue logic, so that the generator
  // never waits on an issue decision of the same cycle. A batch starts only while the queue
  // has room. Then the end marker of the batch before it in the same half has left the
  // queue, and released the half, so that a half still busy is always a new batch.
  logic                  queue_write;
  logic                  queue_read;
  logic [1:0]            queue_end;
  logic [1:0]            queue_half;
  logic [1:0][2:0][7:0]  queue_vertex;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (produce) queue_write <= !queue_write;
      if (desc_take) queue_read <= !queue_read;
      queue_count <= queue_count + 2'(produce) - 2'(desc_take);
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      queue_end[queue_write] <= !more;
      queue_half[queue_write] <= gen_half;
      queue_vertex[queue_write] <= vertex;
    end
  end

  assign desc_valid = queue_count != 2'd0;
  assign desc_end = queue_end[queue_read];
  assign desc_half = queue_half[queue_read];
  assign desc_vertex = queue_vertex[queue_read];

  // Wait for the vertices, then read them with one read a bank and cycle
  logic [8:0]      batch_vertices;
  logic [8:0]      batch_written;
  logic [2:0]      out_of_range;
  logic [2:0]      ready;
  logic [2:0][1:0] bank;
  logic [2:0]      done;
  logic [2:0]      remaining;
  logic [2:0]      select;
  logic            final_read;
  logic            reading;
  logic            closing;

  assign batch_vertices = half_vertex_count[desc_half];
  assign batch_written = written[desc_half];

  for (genvar k = 0; k < 3; k++) begin : g_slot
    assign out_of_range[k] = 9'(desc_vertex[k]) >= batch_vertices;
    assign ready[k] = 9'(desc_vertex[k]) < batch_written;
    assign bank[k] = desc_vertex[k][1:0];
  end

  // Take each slot whose bank no earlier slot of this cycle reads for another vertex.
  // A vertex that appears twice is read once.
  assign remaining = ~done;
  assign select[0] = remaining[0];
  assign select[1] = remaining[1]
                     && !(select[0] && bank[1] == bank[0] && desc_vertex[1] != desc_vertex[0]);
  assign select[2] = remaining[2]
                     && !(select[0] && bank[2] == bank[0] && desc_vertex[2] != desc_vertex[0])
                     && !(select[1] && bank[2] == bank[1] && desc_vertex[2] != desc_vertex[1]);
  assign final_read = (remaining & ~select) == 3'b000;

  assign reading = desc_valid && !desc_end && out_of_range == 3'b000 && &ready && credit_ok;
  assign closing = desc_valid && desc_end && batch_written >= batch_vertices && credit_ok;
  assign desc_take = desc_valid && (desc_end ? closing : out_of_range != 3'b000 || (reading && final_read));
  assign issue = (reading && final_read) || closing;
  assign half_release = closing ? 2'(1) << desc_half : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) done <= '0;
    else if (desc_take) done <= '0;
    else if (reading) done <= done | select;
  end

  // Read request register, which drives the macros
  logic [3:0]      bank_enable;
  logic [3:0][6:0] bank_address;

  always_comb begin
    bank_enable = '0;
    bank_address = '0;
    for (int k = 2; k >= 0; k--) begin
      if (reading && select[k]) begin
        bank_enable[bank[k]] = 1'b1;
        bank_address[bank[k]] = {desc_half, desc_vertex[k][7:2]};
      end
    end
  end

  logic [2:0]      request_load;
  logic [2:0][1:0] request_select;
  logic            request_valid;
  logic            request_end;
  logic [23:0]     request_indices;
  logic [1:0]      request_cull;
  logic [2:0]      request_bin_shift;
  logic [31:0]     request_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      request_load <= '0;
      request_valid <= 1'b0;
    end else begin
      read_enable <= bank_enable;
      request_load <= reading ? select : 3'b000;
      request_valid <= issue;
    end
    read_address <= bank_address;
    request_select <= bank;
    request_end <= desc_end;
    request_indices <= desc_vertex;
    request_cull <= half_cull[desc_half];
    request_bin_shift <= half_bin_shift[desc_half];
    request_base <= half_base[desc_half];
  end

  // Follow the macros' read cycle
  logic [2:0]      access_load;
  logic [2:0][1:0] access_select;
  logic            access_valid;
  logic            access_end;
  logic [23:0]     access_indices;
  logic [1:0]      access_cull;
  logic [2:0]      access_bin_shift;
  logic [31:0]     access_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_load <= '0;
      access_valid <= 1'b0;
    end else begin
      access_load <= request_load;
      access_valid <= request_valid;
    end
    access_select <= request_select;
    access_end <= request_end;
    access_indices <= request_indices;
    access_cull <= request_cull;
    access_bin_shift <= request_bin_shift;
    access_base <= request_base;
  end

  // Triangle register. The read data leaves the macros late in the cycle, so the bank
  // select is the only logic in front of these flops, and each vertex is loaded through
  // its own clock gate rather than a hold multiplexer.
  for (genvar k = 0; k < 3; k++) begin : g_vertex
    logic                   vertex_clk;
    logic [RECORD_BITS-1:0] record;

    bin_clock_gate u_gate (
      .clk       (clk),
      .enable    (access_load[k]),
      .scan_en   (scan_en),
      .gated_clk (vertex_clk)
    );

    always_ff @(posedge vertex_clk) begin
      record <= read_data[access_select[k]][RECORD_BITS-1:0];
    end

    assign triangle_vertex[k] = record;
  end

  always_ff @(posedge clk) begin
    if (reset) triangle_valid <= 1'b0;
    else triangle_valid <= access_valid;
    triangle_end <= access_end;
    triangle_indices <= access_indices;
    triangle_cull <= access_cull;
    triangle_bin_shift <= access_bin_shift;
    triangle_base <= access_base;
  end

endmodule
