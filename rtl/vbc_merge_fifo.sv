// =============================================================================
// vbc_merge_fifo.sv : enc link FIFO with registered head
// =============================================================================

module vbc_merge_fifo #(
  parameter int WIDTH = 257,
  parameter int DEPTH = 5
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  // The head register is one of the entries
  localparam int STORE   = DEPTH - 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [WIDTH-1:0]   entry [STORE];
  logic [STORE-1:0]   write_select;
  logic [STORE-1:0]   read_select;
  logic [COUNT_W-1:0] stored;
  logic               stored_any;
  logic               head_free;
  logic               head_load;
  logic [WIDTH-1:0]   stored_head;

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // A free head always loads. With the store empty and no push it takes a
  // stale entry, which is harmless because head_valid then falls.
  assign stored_any = (stored != '0);
  assign head_free  = !head_valid || pop;
  assign head_load  = head_free && (stored_any || push);

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < STORE; i++) begin
      stored_head = stored_head | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= stored_any || push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free) begin
      head <= stored_any ? stored_head : push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Store
  // ---------------------------------------------------------------------------

  // Every push is written at the write pointer. A push that passes straight
  // into the head also moves the read pointer, so the copy is never read.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= STORE'(1);
      read_select  <= STORE'(1);
      stored       <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
      end

      if (head_load) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end

      stored <= stored + COUNT_W'(push) - COUNT_W'(head_load);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (push && write_select[i]) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule
