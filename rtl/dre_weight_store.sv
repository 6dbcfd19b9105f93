// ============================================================================
// dre_weight_store.sv    Weight banks, bank swap and word broadcast
// ============================================================================

module dre_weight_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_in,

  // Next set writes
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  // Swap and requantization word copy
  input  logic        swap,
  output logic        copy_busy,
  output logic        word_load,
  output logic [4:0]  word_index,

  // Tap reads
  input  logic        tap_read,
  input  logic [7:0]  tap_address,

  // Broadcast word
  output logic [63:0] weight_word
);

  localparam logic [7:0] SCALES_BASE = 8'd162;

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // ==========================================================================
  // Bank select and copy
  // ==========================================================================

  // bank_select names the active bank. Reset leaves bank 1 active and bank 0
  // next, with no set valid.
  logic       bank_select;
  logic [4:0] copy_count;
  logic       copy_read;
  logic [2:0] copy_pipe;
  logic [2:0][4:0] copy_index;

  assign copy_read = copy_busy & (copy_count != 5'd25);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select <= 1'b1;
      copy_busy   <= 1'b0;
      copy_count  <= '0;
      copy_pipe   <= '0;
    end else begin
      copy_pipe <= {copy_pipe[1:0], copy_read};
      if (swap) begin
        bank_select <= ~bank_select;
        copy_busy   <= 1'b1;
        copy_count  <= '0;
      end else if (copy_read) begin
        copy_count <= copy_count + 5'd1;
      end else if (copy_busy && copy_pipe == 3'd0) begin
        copy_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) copy_index <= {copy_index[1:0], copy_count};

  assign word_load  = copy_pipe[2];
  assign word_index = copy_index[2];

  // ==========================================================================
  // Bank input registers
  // ==========================================================================

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      bank_data;
  logic [1:0][63:0] bank_read;
  logic             data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_select == 1'(bank)) begin
          bank_enable[bank] <= tap_read | copy_read;
          bank_write[bank]  <= 1'b0;
        end else begin
          bank_enable[bank] <= write_valid;
          bank_write[bank]  <= write_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_select == 1'(bank)) begin
        bank_address[bank] <= tap_read ? tap_address : SCALES_BASE + 8'(copy_count);
      end else begin
        bank_address[bank] <= write_address;
      end
    end
  end

  dre_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) bank_data <= write_data;

  // ==========================================================================
  // Banks
  // ==========================================================================

  dre_sram_sp u_wbank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_data),
    .read_data    (bank_read[0])
  );

  dre_sram_sp u_wbank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_data),
    .read_data    (bank_read[1])
  );

  // Each bank's output register serves as the broadcast register, and the
  // active bank is selected after it.
  assign weight_word = bank_select ? bank_read[1] : bank_read[0];

endmodule
