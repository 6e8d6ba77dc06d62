// Fail record FIFO of one bank with its entry reservation count
module mbist_fail_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 118
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             reserve,
  input  logic             release_entry,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic [3:0]       reserved_count
);

  // One-hot pointers keep the decode out of the entry select paths
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       occupancy;
  logic [3:0]       occupancy_next;

  // Entries, each on its own gated clock
  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    mbist_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= write_data;
    end

    assign entries[e] = entry;
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | ({WIDTH{read_select[e]}} & entries[e]);
    end
  end

  // Pointers and occupancy
  assign occupancy_next = occupancy + 4'(write) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupancy <= '0;
      not_empty <= 1'b0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupancy <= occupancy_next;
      not_empty <= (occupancy_next != 4'd0);
    end
  end

  // An entry is reserved by every read and freed when the read makes no
  // record or its record leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_count <= '0;
    end else begin
      reserved_count <= reserved_count + 4'(reserve) - 4'(release_entry) - 4'(pop);
    end
  end

  // Overflow checks
  // The checks start at the first reset, because the state is random before it.
  // The flag drives nothing but the checks, so synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(write && occupancy == 4'(DEPTH)))
        else $error("fail FIFO written while full");
      assert (reserved_count <= 4'(DEPTH))
        else $error("reserved count %0d above FIFO depth", reserved_count);
      assert (!(pop && !not_empty))
        else $error("fail FIFO read while empty");
    end
  end

endmodule
