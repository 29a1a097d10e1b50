module txr_dec_contexts
  import txr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [7:0]   read_index,
  output logic [6:0]   read_state,
  input  logic [7:0]   other_index,
  output logic [6:0]   other_state,

  input  logic         update_valid,
  input  logic [7:0]   update_index,
  input  logic [6:0]   update_state,

  input  logic         init_valid,
  input  logic [3:0]   init_group,
  input  logic [111:0] init_states,

  input  logic         restore_valid,
  input  logic [2:0]   restore_word,
  input  logic [255:0] restore_data,

  input  logic [4:0]   save_select,
  output logic [255:0] save_data
);

  logic [6:0] states [CTX_COUNT];
  logic [6:0] current [CTX_COUNT];
  logic [9:0] group_hit;
  logic [4:0] word_hit;
  logic       update_cleared;

  logic       write_valid;
  logic [7:0] write_index;
  logic [6:0] write_state;
  logic [CTX_COUNT-1:0] write_hit;
  logic       read_hit;
  logic       other_hit;

  // An update is written into the array a cycle after the decode, so that the engine's result
  // reaches one register and not every state. The write select is decoded into a register per
  // state, and each read compares its index with the pending one beside the array mux.
  always_comb begin
    for (int i = 0; i < CTX_COUNT; i++) begin
      current[i] = write_hit[i] ? write_state : states[i];
    end
  end

  assign read_hit = write_valid && (write_index == read_index);
  assign other_hit = write_valid && (write_index == other_index);
  assign read_state = read_hit ? write_state : states[read_index];
  assign other_state = other_hit ? write_state : states[other_index];

  // decoded write selects
  always_comb begin
    group_hit = '0;
    group_hit[init_group] = init_valid;
    word_hit = '0;
    word_hit[restore_word] = restore_valid;
  end

  always_comb begin
    save_data = 256'd0;
    for (int w = 0; w < 5; w++) begin
      for (int k = 0; k < 36; k++) begin
        if (36 * w + k < CTX_COUNT) begin
          save_data[7 * k +: 7] = save_data[7 * k +: 7] | ({7{save_select[w]}} & current[36 * w + k]);
        end
      end
    end
  end

  // an initialisation or restore in the cycle of an update overrides it
  assign update_cleared = (init_valid && (init_group == update_index[7:4])) ||
                          (restore_valid && ({5'd0, restore_word} == 8'(update_index / 8'd36)));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_hit <= '0;
    end else begin
      write_valid <= update_valid && !update_cleared;
      for (int i = 0; i < CTX_COUNT; i++) begin
        write_hit[i] <= update_valid && !update_cleared && (update_index == 8'(i));
      end
    end
    write_index <= update_index;
    write_state <= update_state;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CTX_COUNT; i++) begin
      if (group_hit[i / 16]) begin
        states[i] <= init_states[7 * (i % 16) +: 7];
      end else if (word_hit[i / 36]) begin
        states[i] <= restore_data[7 * (i % 36) +: 7];
      end else begin
        states[i] <= current[i];
      end
    end
  end

endmodule
