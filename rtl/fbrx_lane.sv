module fbrx_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               stall_mid,

  input  logic               ctl_read,
  input  logic               ctl_fold,
  input  logic               ctl_mac,
  input  logic               ctl_first,
  input  logic               ctl_last,
  input  logic [7:0]         ctl_offset,
  input  logic [5:0]         ctl_y_index,
  input  logic [2:0]         ctl_group,
  input  logic [2:0]         ctl_code,
  input  logic [LANES-1:0]   ctl_part,
  input  logic [8*LANES-1:0] ctl_window,

  input  logic [31:0]        broadcast_word,

  input  logic               wr_valid,
  input  logic [9:0]         wr_address,
  input  logic               wr_half,
  input  logic [31:0]        wr_data,
  output logic               wr_taken,
  input  logic               clear_valid,
  input  logic [9:0]         clear_address,

  output logic [31:0]        result_z
);

  localparam logic [1:0] ACC_HOLD = 2'd0;
  localparam logic [1:0] ACC_ADD = 2'd1;
  localparam logic [1:0] ACC_CLEAR = 2'd2;

  localparam logic [9:0] FOLD_BASE = 10'd960;

  // freeze
  logic frozen;
  logic run;
  logic clk_pipe;
  logic clk_bank;
  logic clk_mac;
  logic mac_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= stall_mid;
    end
  end

  assign run = !frozen;

  fbrx_clock_gate u_gate_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run),
    .test_mode (test_mode),
    .gated_clk (clk_pipe)
  );

  fbrx_clock_gate u_gate_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run),
    .test_mode (test_mode),
    .gated_clk (clk_bank)
  );

  fbrx_clock_gate u_gate_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run && mac_busy),
    .test_mode (test_mode),
    .gated_clk (clk_mac)
  );

  // slot control from the mid-array register
  logic       slot_read;
  logic       slot_fold;
  logic       slot_mac;
  logic       slot_first;
  logic       slot_last;
  logic [7:0] slot_offset;
  logic [5:0] slot_y_index;
  logic [2:0] slot_group;
  logic [2:0] slot_code;
  logic [7:0] slot_window;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      slot_read <= 1'b0;
      slot_fold <= 1'b0;
      slot_mac <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_offset <= '0;
      slot_y_index <= '0;
      slot_group <= '0;
      slot_code <= '0;
      slot_window <= '0;
    end else begin
      slot_read <= ctl_read && ctl_part[INDEX];
      slot_fold <= ctl_fold;
      slot_mac <= ctl_mac && ctl_part[INDEX];
      slot_first <= ctl_first;
      slot_last <= ctl_last;
      slot_offset <= ctl_offset;
      slot_y_index <= ctl_y_index;
      slot_group <= ctl_group;
      slot_code <= ctl_code;
      slot_window <= ctl_window[8*INDEX +: 8];
    end
  end

  // bank address of the slot
  logic [8:0] position_sum;
  logic [7:0] position;
  logic [9:0] ring_base;
  logic [9:0] slot_address;

  assign position_sum = {1'b0, slot_window} + {1'b0, slot_offset};
  assign position = position_sum >= 9'd240 ? 8'(position_sum - 9'd240) : position_sum[7:0];
  assign ring_base = 10'(slot_group) * 10'd120;

  always_comb begin
    if (slot_fold) begin
      slot_address = ring_base + {3'b000, position[7:1]};
    end else begin
      slot_address = FOLD_BASE + {3'b000, slot_offset[7:1]};
    end
  end

  logic       access_fold;
  logic       access_mac;
  logic       access_first;
  logic       access_last;
  logic       access_half;
  logic       access_odd;
  logic [5:0] access_y_index;
  logic [2:0] access_code;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      access_fold <= 1'b0;
      access_mac <= 1'b0;
      access_first <= 1'b0;
      access_last <= 1'b0;
      access_half <= 1'b0;
      access_odd <= 1'b0;
      access_y_index <= '0;
      access_code <= '0;
    end else begin
      access_fold <= slot_fold;
      access_mac <= slot_mac;
      access_first <= slot_first;
      access_last <= slot_last;
      access_half <= slot_fold ? position[0] : slot_offset[0];
      access_odd <= slot_y_index[0];
      access_y_index <= slot_y_index;
      access_code <= slot_code;
    end
  end

  // bank port: lane read, then fold write-back, then clear, then intake
  logic        fold_pending;
  logic [9:0]  fold_address;
  logic [63:0] fold_data;
  logic        take_fold;
  logic        take_clear;
  logic        take_intake;
  logic        taken;
  logic        bank_enable;
  logic        bank_write;
  logic [9:0]  bank_address;
  logic [63:0] bank_write_data;
  logic [1:0]  bank_write_half;
  logic [63:0] bank_read_data;

  assign take_fold = !slot_read && fold_pending;
  assign take_clear = !slot_read && !fold_pending && clear_valid;
  assign take_intake = !slot_read && !fold_pending && !clear_valid && wr_valid && !taken;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      bank_address <= '0;
      bank_write_data <= '0;
      bank_write_half <= '0;
      taken <= 1'b0;
    end else begin
      bank_enable <= slot_read || fold_pending || clear_valid || (wr_valid && !taken);
      bank_write <= !slot_read;
      taken <= take_intake;
      if (slot_read) begin
        bank_address <= slot_address;
      end else if (take_fold) begin
        bank_address <= fold_address;
      end else if (take_clear) begin
        bank_address <= clear_address;
      end else begin
        bank_address <= wr_address;
      end
      if (take_fold) begin
        bank_write_data <= fold_data;
        bank_write_half <= 2'b11;
      end else if (take_clear) begin
        bank_write_data <= '0;
        bank_write_half <= 2'b11;
      end else begin
        bank_write_data <= {wr_data, wr_data};
        bank_write_half <= wr_half ? 2'b10 : 2'b01;
      end
    end
  end

  assign wr_taken = taken;

  fbrx_sram_1024x64 u_bank (
    .clk        (clk_bank),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .write_mask ({{32{bank_write_half[1]}}, {32{bank_write_half[0]}}}),
    .read_data  (bank_read_data)
  );

  // capture at the macro pins
  logic [63:0] capture;

  always_ff @(posedge clk_bank or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= bank_read_data;
    end
  end

  logic       sram_fold;
  logic       sram_mac;
  logic       sram_first;
  logic       sram_last;
  logic       sram_half;
  logic       sram_odd;
  logic [5:0] sram_y_index;
  logic [2:0] sram_code;
  logic       capture_fold;
  logic       capture_mac;
  logic       capture_first;
  logic       capture_last;
  logic       capture_half;
  logic       capture_odd;
  logic [5:0] capture_y_index;
  logic [2:0] capture_code;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      sram_fold <= 1'b0;
      sram_mac <= 1'b0;
      sram_first <= 1'b0;
      sram_last <= 1'b0;
      sram_half <= 1'b0;
      sram_odd <= 1'b0;
      sram_y_index <= '0;
      sram_code <= '0;
      capture_fold <= 1'b0;
      capture_mac <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_half <= 1'b0;
      capture_odd <= 1'b0;
      capture_y_index <= '0;
      capture_code <= '0;
    end else begin
      sram_fold <= access_fold;
      sram_mac <= access_mac;
      sram_first <= access_first;
      sram_last <= access_last;
      sram_half <= access_half;
      sram_odd <= access_odd;
      sram_y_index <= access_y_index;
      sram_code <= access_code;
      capture_fold <= sram_fold;
      capture_mac <= sram_mac;
      capture_first <= sram_first;
      capture_last <= sram_last;
      capture_half <= sram_half;
      capture_odd <= sram_odd;
      capture_y_index <= sram_y_index;
      capture_code <= sram_code;
    end
  end

  // slot flags along the multiply-accumulate stages
  logic       operand_fold;
  logic       operand_mac;
  logic       operand_first;
  logic       operand_last;
  logic       operand_odd;
  logic [5:0] operand_y_index;
  logic [2:0] operand_code;
  logic       product_fold;
  logic       product_mac;
  logic       product_first;
  logic       product_last;
  logic       product_odd;
  logic [5:0] product_y_index;
  logic [2:0] product_code;
  logic       term_fold;
  logic [1:0] term_control;
  logic       term_last;
  logic       term_odd;
  logic [5:0] term_y_index;
  logic [2:0] term_code;
  logic       acc_fold;
  logic       acc_last;
  logic       acc_odd;
  logic [5:0] acc_y_index;
  logic [2:0] acc_code;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      operand_fold <= 1'b0;
      operand_mac <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_odd <= 1'b0;
      operand_y_index <= '0;
      operand_code <= '0;
      product_fold <= 1'b0;
      product_mac <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_odd <= 1'b0;
      product_y_index <= '0;
      product_code <= '0;
      term_fold <= 1'b0;
      term_control <= ACC_HOLD;
      term_last <= 1'b0;
      term_odd <= 1'b0;
      term_y_index <= '0;
      term_code <= '0;
      acc_fold <= 1'b0;
      acc_last <= 1'b0;
      acc_odd <= 1'b0;
      acc_y_index <= '0;
      acc_code <= '0;
    end else begin
      operand_fold <= capture_fold;
      operand_mac <= capture_mac;
      operand_first <= capture_first;
      operand_last <= capture_last;
      operand_odd <= capture_odd;
      operand_y_index <= capture_y_index;
      operand_code <= capture_code;
      product_fold <= operand_fold;
      product_mac <= operand_mac;
      product_first <= operand_first;
      product_last <= operand_last;
      product_odd <= operand_odd;
      product_y_index <= operand_y_index;
      product_code <= operand_code;
      term_fold <= product_fold;
      term_control <= !product_mac ? ACC_HOLD : product_first ? ACC_CLEAR : ACC_ADD;
      term_last <= product_mac && product_last;
      term_odd <= product_odd;
      term_y_index <= product_y_index;
      term_code <= product_code;
      acc_fold <= term_fold;
      acc_last <= term_last;
      acc_odd <= term_odd;
      acc_y_index <= term_y_index;
      acc_code <= term_code;
    end
  end

  // operands, products and terms; the clock runs only while a slot is in
  // these stages, and a stale value never reaches the accumulators
  logic signed [15:0] operand_a_real;
  logic signed [15:0] operand_a_imag;
  logic signed [15:0] operand_b_real;
  logic signed [15:0] operand_b_imag;
  logic signed [31:0] product_ac;
  logic signed [31:0] product_bd;
  logic signed [31:0] product_ad;
  logic signed [31:0] product_bc;
  logic signed [32:0] term_real;
  logic signed [32:0] term_imag;

  assign mac_busy = capture_mac || operand_mac || product_mac;

  always_ff @(posedge clk_mac or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_real <= '0;
      operand_a_imag <= '0;
      operand_b_real <= '0;
      operand_b_imag <= '0;
      product_ac <= '0;
      product_bd <= '0;
      product_ad <= '0;
      product_bc <= '0;
      term_real <= '0;
      term_imag <= '0;
    end else begin
      operand_a_real <= capture_half ? capture[47:32] : capture[15:0];
      operand_a_imag <= capture_half ? capture[63:48] : capture[31:16];
      operand_b_real <= broadcast_word[15:0];
      operand_b_imag <= broadcast_word[31:16];
      product_ac <= operand_a_real * operand_b_real;
      product_bd <= operand_a_imag * operand_b_imag;
      product_ad <= operand_a_real * operand_b_imag;
      product_bc <= operand_a_imag * operand_b_real;

      // a tap has no imaginary part
      if (product_fold) begin
        term_real <= 33'(product_ac);
        term_imag <= 33'(product_bc);
      end else begin
        term_real <= 33'(product_ac) - 33'(product_bd);
        term_imag <= 33'(product_ad) + 33'(product_bc);
      end
    end
  end

  // accumulators; clear drops the old sum and takes the new term, so
  // consecutive sums need no bubble between them
  logic signed [39:0] acc_real;
  logic signed [39:0] acc_imag;
  logic               clk_acc;

  fbrx_clock_gate u_gate_acc (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run && term_control != ACC_HOLD),
    .test_mode (test_mode),
    .gated_clk (clk_acc)
  );

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      acc_real <= '0;
      acc_imag <= '0;
    end else if (term_control == ACC_CLEAR) begin
      acc_real <= 40'(term_real);
      acc_imag <= 40'(term_imag);
    end else begin
      acc_real <= acc_real + 40'(term_real);
      acc_imag <= acc_imag + 40'(term_imag);
    end
  end

  // round half up: keep one bit below the result, add one, drop it
  function automatic logic signed [27:0] scale(input logic signed [39:0] value, input logic fold, input logic [2:0] code);
    if (fold) begin
      return 28'(value >>> 12);
    end
    case (code)
      3'd1: return 28'(value >>> 17);
      3'd2: return 28'(value >>> 18);
      3'd3: return 28'(value >>> 19);
      default: return 28'(value >>> 20);
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [27:0] value);
    logic signed [28:0] rounded_up;
    logic signed [27:0] result;
    rounded_up = 29'(value) + 29'sd1;
    result = rounded_up[28:1];
    if (result > 28'sd32767) begin
      return 16'h7fff;
    end else if (result < -28'sd32768) begin
      return 16'h8000;
    end else begin
      return result[15:0];
    end
  endfunction

  logic signed [27:0] round_real;
  logic signed [27:0] round_imag;
  logic               round_valid;
  logic               rounded_valid;
  logic               round_fold;
  logic               round_odd;
  logic [5:0]         round_y_index;
  logic               clk_round;

  fbrx_clock_gate u_gate_round (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run && acc_last),
    .test_mode (test_mode),
    .gated_clk (clk_round)
  );

  always_ff @(posedge clk_round or negedge rst_n) begin
    if (!rst_n) begin
      round_real <= '0;
      round_imag <= '0;
      round_fold <= 1'b0;
      round_odd <= 1'b0;
      round_y_index <= '0;
    end else begin
      round_real <= scale(acc_real, acc_fold, acc_code);
      round_imag <= scale(acc_imag, acc_fold, acc_code);
      round_fold <= acc_fold;
      round_odd <= acc_odd;
      round_y_index <= acc_y_index;
    end
  end

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      round_valid <= acc_last;
      rounded_valid <= round_valid;
    end
  end

  logic [31:0] rounded;
  logic        rounded_fold;
  logic        rounded_odd;
  logic [5:0]  rounded_y_index;
  logic        clk_rounded;

  fbrx_clock_gate u_gate_rounded (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run && round_valid),
    .test_mode (test_mode),
    .gated_clk (clk_rounded)
  );

  always_ff @(posedge clk_rounded or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
      rounded_fold <= 1'b0;
      rounded_odd <= 1'b0;
      rounded_y_index <= '0;
    end else begin
      rounded <= {saturate(round_imag), saturate(round_real)};
      rounded_fold <= round_fold;
      rounded_odd <= round_odd;
      rounded_y_index <= round_y_index;
    end
  end

  assign result_z = rounded;

  // fold write-back, two values per word; the pair waits in rounded and
  // pair_low until the next free port cycle, which the sequencer places
  // before the following value is complete
  logic [31:0] pair_low;
  logic        pair_ready;
  logic        clk_pair;

  assign pair_ready = rounded_valid && rounded_fold && rounded_odd;

  fbrx_clock_gate u_gate_pair (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (run && rounded_valid && rounded_fold && !rounded_odd),
    .test_mode (test_mode),
    .gated_clk (clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
    end else begin
      pair_low <= rounded;
    end
  end

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      fold_pending <= 1'b0;
      fold_address <= '0;
    end else begin
      if (pair_ready) begin
        fold_pending <= 1'b1;
        fold_address <= FOLD_BASE + {5'b00000, rounded_y_index[5:1]};
      end else if (take_fold) begin
        fold_pending <= 1'b0;
      end
    end
  end

  assign fold_data = {rounded, pair_low};

  // checks
  property frozen_hold;
    @(posedge clk) disable iff (!rst_n)
    frozen |=> $stable({slot_read, bank_enable, bank_address, acc_real, acc_imag, fold_pending, rounded});
  endproperty

  property accumulator_control;
    @(posedge clk) disable iff (!rst_n)
    term_control == ACC_HOLD || term_control == ACC_ADD || term_control == ACC_CLEAR;
  endproperty

  property operand_from_broadcast;
    @(posedge clk) disable iff (!rst_n)
    (capture_mac && run) |=> (operand_b_real == $past(broadcast_word[15:0]) && operand_b_imag == $past(broadcast_word[31:16]));
  endproperty

  property fold_pair_written;
    @(posedge clk) disable iff (!rst_n)
    (fold_pending && run) |-> !(rounded_valid && rounded_fold);
  endproperty

  assert property (frozen_hold);
  assert property (accumulator_control);
  assert property (operand_from_broadcast);
  assert property (fold_pair_written);

endmodule
