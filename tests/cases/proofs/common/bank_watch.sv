// ============================================================================
// bank_watch.sv    No reread of a word that a read has overwritten
// ============================================================================

module bank_watch #(
  parameter int BANK = 1
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [7:0]   watch_address,
  input  logic         fill_valid,
  input  logic [6:0]   fill_beat,
  input  logic [159:0] fill_data,
  input  logic [1:0]   fill_ctu,
  input  logic         cost_valid,
  input  logic [2:0]   cost_slot,
  input  logic [1:0]   cost_role,
  input  logic         retire_valid,
  input  logic [2:0]   retire_slot,
  input  logic         command_valid,
  input  logic [1:0]   command_kind,
  input  logic [6:0]   command_data
);

  logic         slot_available;
  logic [2:0]   alloc_slot;
  logic [2:0]   output_count;
  logic         read_valid;
  logic [159:0] read_data;

  mde_slot_manager u_slot_manager (.*);

  // Start in reset
  logic [3:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Environment
  // Fills and reads run over beats 0 to 95 in order, and start again at 0
  // after a reset, as the candidate port and the emitter give them.
  logic [6:0] fill_next;
  logic [6:0] read_next;
  logic       read_command;

  assign read_command = command_valid && command_kind == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_next <= 7'd0;
      read_next <= 7'd0;
    end else begin
      if (fill_valid) begin
        fill_next <= fill_beat == 7'd95 ? 7'd0 : fill_beat + 7'd1;
      end
      if (read_command) begin
        read_next <= command_data == 7'd95 ? 7'd0 : command_data + 7'd1;
      end
    end
  end

  // The watched word stays the same through the run
  logic [7:0] watch_first;

  always_ff @(posedge clk) begin
    watch_first <= watch_address;
  end

  always_comb begin
    if (age < 4'd9) begin
      assume (!reset_n);
    end
    if (age != 4'd0) begin
      assume (watch_address == watch_first);
    end
    assume (!(fill_valid && fill_beat != fill_next));
`ifndef LOOSE
    assume (!(read_command && command_data != read_next));
`endif
  end

  // Mutated bank
  // The mutated macro writes the fill data into every word it reads, so a
  // word differs from the original from such a read until the next fill
  // write of that word.
  logic stale;
  logic reread;

  logic       bank_ce;
  logic       bank_we;
  logic [7:0] bank_addr;

  assign bank_ce = u_slot_manager.g_bank[BANK].u_bank.ce;
  assign bank_we = u_slot_manager.g_bank[BANK].u_bank.we;
  assign bank_addr = u_slot_manager.g_bank[BANK].u_bank.addr;
  assign reread = bank_ce && !bank_we && bank_addr == watch_address;

  always_ff @(posedge clk) begin
    if (bank_ce && bank_addr == watch_address) begin
      stale <= !bank_we;
    end
  end

  always_comb begin
    assert (!(reread && stale));
  end

endmodule
