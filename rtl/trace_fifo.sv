// =============================================================================
// trace_fifo.sv : two-clock trace record FIFO, 128 deep
// =============================================================================

module trace_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_full,
  input  logic        read_clk,
  input  logic        read_rst,
  output logic        port_valid,
  output logic [63:0] port_data,
  input  logic        port_ready
);

  logic [7:0]  read_gray;
  logic [7:0]  write_gray;
  logic [7:0]  read_gray_sync;
  logic [7:0]  write_gray_sync;
  logic        read_enable;
  logic [7:0]  read_pointer;
  logic [63:0] macro_data;

  // Each side clears its pointer while its reset is asserted. The two resets
  // must overlap long enough for each side to see the other's cleared pointer
  // before it leaves reset, which needs a pin reset of at least 8 ns. A
  // shorter pulse can leave stale records to be read afterwards.

  // ===========================================================================
  // Write side (write_clk)
  // ===========================================================================

  logic [7:0] write_pointer;
  logic [7:0] write_pointer_next;
  logic [7:0] write_gray_next;
  logic       full;

  // write_valid must stay low while write_full is high, because the pointer
  // is not checked against full here.
  assign write_pointer_next = write_pointer + 8'(write_valid);
  assign write_gray_next    = write_pointer_next ^ (write_pointer_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray    <= '0;
      full          <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_gray_next;
      full          <= write_gray_next == {~read_gray_sync[7:6], read_gray_sync[5:0]};
    end
  end

  // The read pointer seen here lags, so full is conservative. Full is also
  // raised during reset, so that no record is taken while the pointers are
  // cleared.
  assign write_full = full | write_rst;

  bit_sync #(
    .WIDTH (8)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // ===========================================================================
  // Storage
  // ===========================================================================

  trace_fifo_ram u_storage (
    .write_clk    (write_clk),
    .write_enable (write_valid),
    .write_addr   (write_pointer[6:0]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[6:0]),
    .read_data    (macro_data)
  );

  // ===========================================================================
  // Read side (read_clk)
  // ===========================================================================

  bit_sync #(
    .WIDTH (8)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // Four stages can each hold a record: the macro output, the capture
  // register, the prefetch register and the output register. A read is issued
  // only while one of them is free, judged from registered state alone, so
  // port_ready never reaches the macro read.
  logic        macro_valid;
  logic        capture_valid;
  logic        prefetch_valid;
  logic        output_valid;
  logic [63:0] capture_data;
  logic [63:0] prefetch_data;
  logic [63:0] output_data;
  logic [7:0]  read_pointer_next;

  assign read_enable       = (read_gray != write_gray_sync) & ~(macro_valid & capture_valid & prefetch_valid & output_valid);
  assign read_pointer_next = read_pointer + 8'(read_enable);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Stage moves
  logic output_free;
  logic prefetch_free;
  logic capture_free;

  assign output_free   = ~output_valid | port_ready;
  assign prefetch_free = ~prefetch_valid | output_free;
  assign capture_free  = ~capture_valid | prefetch_free;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      macro_valid    <= 1'b0;
      capture_valid  <= 1'b0;
      prefetch_valid <= 1'b0;
      output_valid   <= 1'b0;
    end else begin
      macro_valid    <= read_enable | (macro_valid & ~capture_free);
      capture_valid  <= capture_free ? macro_valid : 1'b1;
      prefetch_valid <= output_free ? (prefetch_valid & capture_valid) : (prefetch_valid | capture_valid);
      output_valid   <= ~output_free | prefetch_valid | capture_valid;
    end
  end

  // Each data register loads whenever its stage frees up. Its contents count
  // only while the matching valid bit is set.
  always_ff @(posedge read_clk) begin
    if (capture_free)
      capture_data <= macro_data;
    if (prefetch_free)
      prefetch_data <= capture_data;
  end

  // The port register is cleared in reset and loads only a valid record, so
  // the port shows zero until the first record and never an unknown value.
  always_ff @(posedge read_clk) begin
    if (read_rst)
      output_data <= '0;
    else if (output_free & (prefetch_valid | capture_valid))
      output_data <= prefetch_valid ? prefetch_data : capture_data;
  end

  assign port_valid = output_valid;
  assign port_data  = output_data;

endmodule
