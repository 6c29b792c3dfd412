module trs_cfg
  import trs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_wr_valid,
  input  logic [7:0] cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  input  logic [7:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic apply_shadow,
  output logic change_pending,
  output logic history_restart,
  input  logic burst_open,
  input  logic design_running,
  input  logic history_valid,
  input  logic filters_valid,
  input  logic [15:0] burst_count,
  input  logic [15:0] dropped_count,
  input  logic [15:0] sequence_error_count,
  input  logic [15:0] clamp_count,
  input  logic [15:0] low_power_count,
  input  logic [15:0] symbol_cycles,
  input  logic [15:0] filter_cycles,
  input  logic [7:0] doppler_code,
  input  logic [7:0] delay_code,
  input  logic [15:0] mean_doppler,
  input  logic [15:0] noise,
  output logic [8:0] num_rb,
  output logic [8:0] next_num_rb,
  output logic [3:0] num_lags,
  output logic [19:0] trs_pos,
  output logic [19:0] class_sep,
  output logic [11:0] pair_class,
  output logic [5:0] pair_valid,
  output logic [8:0] alpha,
  output logic [31:0] power_min,
  output logic [15:0] noise_floor,
  output logic [4:0] target_start,
  input  logic tbl_wr_valid,
  input  logic [7:0] tbl_wr_addr,
  input  logic [31:0] tbl_wr_data,
  input  logic tbl_load_ok,
  input  logic tbl_load_full,
  input  logic tbl_load_bad,
  output logic table_valid,
  input  logic spread_tbl_rd_valid,
  input  logic [7:0] spread_tbl_rd_addr,
  input  logic cov_tbl_rd_valid,
  input  logic [7:0] cov_tbl_rd_addr,
  output logic [31:0] tbl_rd_data,
  output logic table_ce,
  output logic table_we,
  output logic [7:0] table_addr,
  output logic [31:0] table_wd,
  input  logic [31:0] table_rd
);

  // five-bit fields of TRS_POS and CLASS_SEP, packed five bits apart
  function automatic logic [19:0] pack_fields(input logic [31:0] value);
    return {value[28:24], value[20:16], value[12:8], value[4:0]};
  endfunction

  function automatic logic [31:0] unpack_fields(input logic [19:0] value);
    return {3'b0, value[19:15], 3'b0, value[14:10], 3'b0, value[9:5], 3'b0, value[4:0]};
  endfunction

  function automatic logic [8:0] limit_num_rb(input logic [8:0] value);
    if (value == '0) begin
      return 9'd1;
    end
    if (value > 9'(MAX_RB)) begin
      return 9'(MAX_RB);
    end
    return value;
  endfunction

  function automatic logic [3:0] limit_num_lags(input logic [3:0] value);
    if (value == '0) begin
      return 4'd1;
    end
    if (value > 4'(MAX_LAGS)) begin
      return 4'(MAX_LAGS);
    end
    return value;
  endfunction

  function automatic logic [8:0] limit_alpha(input logic [8:0] value);
    if (value == '0) begin
      return 9'd1;
    end
    if (value > 9'd256) begin
      return 9'd256;
    end
    return value;
  endfunction

  function automatic logic [15:0] limit_noise_floor(input logic [15:0] value);
    if (value < MIN_LOAD) begin
      return MIN_LOAD;
    end
    return value;
  endfunction

  // pair j of (1,0) (2,1) (3,2) (2,0) (3,1) (3,0) goes to the lowest class whose
  // separation equals the difference of the two positions
  function automatic logic [17:0] classify_pairs(input logic [19:0] positions, input logic [19:0] separations);
    logic [11:0] classes;
    logic [5:0] valid;
    logic [1:0] later [6];
    logic [1:0] earlier [6];
    logic [5:0] difference;
    later = '{2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};
    earlier = '{2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd0};
    classes = '0;
    valid = '0;
    for (int pair = 0; pair < 6; pair++) begin
      difference = {1'b0, positions[5*later[pair] +: 5]} - {1'b0, positions[5*earlier[pair] +: 5]};
      for (int sep_class = 3; sep_class >= 0; sep_class--) begin
        if (difference == {1'b0, separations[5*sep_class +: 5]}) begin
          classes[2*pair +: 2] = 2'(sep_class);
          valid[pair] = 1'b1;
        end
      end
    end
    return {valid, classes};
  endfunction

  localparam logic [19:0] RESET_TRS_POS = {DEFAULT_TRS_POS[28:24], DEFAULT_TRS_POS[20:16], DEFAULT_TRS_POS[12:8], DEFAULT_TRS_POS[4:0]};
  localparam logic [19:0] RESET_CLASS_SEP = {DEFAULT_CLASS_SEP[28:24], DEFAULT_CLASS_SEP[20:16], DEFAULT_CLASS_SEP[12:8], DEFAULT_CLASS_SEP[4:0]};
  localparam logic [17:0] RESET_PAIRS = classify_pairs(RESET_TRS_POS, RESET_CLASS_SEP);

  // shadow copies, as written
  logic [8:0]  shadow_num_rb;
  logic [3:0]  shadow_num_lags;
  logic [19:0] shadow_trs_pos;
  logic [19:0] shadow_class_sep;
  logic [8:0]  shadow_alpha;
  logic [31:0] shadow_power_min;
  logic [15:0] shadow_noise_floor;
  logic [4:0]  shadow_target_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_num_rb <= DEFAULT_NUM_RB;
      shadow_num_lags <= DEFAULT_NUM_LAGS;
      shadow_trs_pos <= RESET_TRS_POS;
      shadow_class_sep <= RESET_CLASS_SEP;
      shadow_alpha <= DEFAULT_ALPHA;
      shadow_power_min <= DEFAULT_POWER_MIN;
      shadow_noise_floor <= DEFAULT_NOISE_FLOOR;
      shadow_target_start <= DEFAULT_TARGET_START;
    end else if (cfg_wr_valid) begin
      case (cfg_wr_addr)
        REG_NUM_RB: shadow_num_rb <= cfg_wr_data[8:0];
        REG_NUM_LAGS: shadow_num_lags <= cfg_wr_data[3:0];
        REG_TRS_POS: shadow_trs_pos <= pack_fields(cfg_wr_data);
        REG_CLASS_SEP: shadow_class_sep <= pack_fields(cfg_wr_data);
        REG_ALPHA: shadow_alpha <= cfg_wr_data[8:0];
        REG_POWER_MIN: shadow_power_min <= cfg_wr_data;
        REG_NOISE_FLOOR: shadow_noise_floor <= cfg_wr_data[15:0];
        REG_TARGET_START: shadow_target_start <= cfg_wr_data[4:0];
        default: ;
      endcase
    end
  end

  // shadow values after this cycle's write
  logic [8:0]  written_num_rb;
  logic [3:0]  written_num_lags;
  logic [19:0] written_trs_pos;
  logic [19:0] written_class_sep;
  logic [8:0]  written_alpha;
  logic [31:0] written_power_min;
  logic [15:0] written_noise_floor;
  logic [4:0]  written_target_start;

  always_comb begin
    written_num_rb = shadow_num_rb;
    written_num_lags = shadow_num_lags;
    written_trs_pos = shadow_trs_pos;
    written_class_sep = shadow_class_sep;
    written_alpha = shadow_alpha;
    written_power_min = shadow_power_min;
    written_noise_floor = shadow_noise_floor;
    written_target_start = shadow_target_start;
    if (cfg_wr_valid) begin
      case (cfg_wr_addr)
        REG_NUM_RB: written_num_rb = cfg_wr_data[8:0];
        REG_NUM_LAGS: written_num_lags = cfg_wr_data[3:0];
        REG_TRS_POS: written_trs_pos = pack_fields(cfg_wr_data);
        REG_CLASS_SEP: written_class_sep = pack_fields(cfg_wr_data);
        REG_ALPHA: written_alpha = cfg_wr_data[8:0];
        REG_POWER_MIN: written_power_min = cfg_wr_data;
        REG_NOISE_FLOOR: written_noise_floor = cfg_wr_data[15:0];
        REG_TARGET_START: written_target_start = cfg_wr_data[4:0];
        default: ;
      endcase
    end
  end

  // shadow values as the active copy would take them
  logic [8:0]  limited_num_rb;
  logic [3:0]  limited_num_lags;
  logic [8:0]  limited_alpha;
  logic [15:0] limited_noise_floor;
  logic [17:0] shadow_pairs;

  assign limited_num_rb = limit_num_rb(shadow_num_rb);
  assign limited_num_lags = limit_num_lags(shadow_num_lags);
  assign limited_alpha = limit_alpha(shadow_alpha);
  assign limited_noise_floor = limit_noise_floor(shadow_noise_floor);
  assign shadow_pairs = classify_pairs(shadow_trs_pos, shadow_class_sep);
  assign next_num_rb = limited_num_rb;

  // active copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_rb <= DEFAULT_NUM_RB;
      num_lags <= DEFAULT_NUM_LAGS;
      trs_pos <= RESET_TRS_POS;
      class_sep <= RESET_CLASS_SEP;
      pair_class <= RESET_PAIRS[11:0];
      pair_valid <= RESET_PAIRS[17:12];
      alpha <= DEFAULT_ALPHA;
      power_min <= DEFAULT_POWER_MIN;
      noise_floor <= DEFAULT_NOISE_FLOOR;
      target_start <= DEFAULT_TARGET_START;
    end else if (apply_shadow) begin
      num_rb <= limited_num_rb;
      num_lags <= limited_num_lags;
      trs_pos <= shadow_trs_pos;
      class_sep <= shadow_class_sep;
      pair_class <= shadow_pairs[11:0];
      pair_valid <= shadow_pairs[17:12];
      alpha <= limited_alpha;
      power_min <= shadow_power_min;
      noise_floor <= limited_noise_floor;
      target_start <= shadow_target_start;
    end
  end

  // pending while an apply would change an active register. The values being
  // written are compared, so the flag turns in the same cycle as the shadow copy
  // and a readback right behind a write sees both.
  logic sums_setting_differs;
  logic any_setting_differs;
  logic sums_pending;

  assign sums_setting_differs = (limit_num_rb(written_num_rb) != num_rb)
                              || (limit_num_lags(written_num_lags) != num_lags)
                              || (written_trs_pos != trs_pos)
                              || (written_class_sep != class_sep);

  assign any_setting_differs = sums_setting_differs
                             || (limit_alpha(written_alpha) != alpha)
                             || (written_power_min != power_min)
                             || (limit_noise_floor(written_noise_floor) != noise_floor)
                             || (written_target_start != target_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_pending <= 1'b0;
      sums_pending <= 1'b0;
      history_restart <= 1'b0;
    end else begin
      change_pending <= any_setting_differs && !apply_shadow;
      sums_pending <= sums_setting_differs && !apply_shadow;
      history_restart <= apply_shadow && sums_pending;
    end
  end

  // table valid flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (tbl_load_bad) begin
      table_valid <= 1'b0;
    end else if (tbl_load_ok && tbl_load_full) begin
      table_valid <= 1'b1;
    end
  end

  // table RAM pins, each from a register
  logic read_request;
  logic [7:0] read_address;

  assign read_request = spread_tbl_rd_valid || cov_tbl_rd_valid;
  assign read_address = spread_tbl_rd_valid ? spread_tbl_rd_addr : cov_tbl_rd_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
      table_addr <= '0;
      table_wd <= '0;
    end else begin
      table_ce <= tbl_wr_valid || read_request;
      table_we <= tbl_wr_valid;
      if (tbl_wr_valid) begin
        table_addr <= tbl_wr_addr;
        table_wd <= tbl_wr_data;
      end else if (read_request) begin
        table_addr <= read_address;
      end
    end
  end

  // read data two cycles behind the pins
  logic read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      tbl_rd_data <= '0;
    end else begin
      read_issued <= table_ce && !table_we;
      if (read_issued) begin
        tbl_rd_data <= table_rd;
      end
    end
  end

  // readback
  logic [31:0] status_word;

  assign status_word = {26'b0, filters_valid, history_valid, change_pending, design_running, burst_open, table_valid};

  always_comb begin
    rd_data = '0;
    case (rd_addr)
      REG_ID: rd_data = {ID_CODE, ID_VERSION, 4'b0, 4'(LANES)};
      REG_NUM_RB: rd_data = {23'b0, shadow_num_rb};
      REG_NUM_LAGS: rd_data = {28'b0, shadow_num_lags};
      REG_TRS_POS: rd_data = unpack_fields(shadow_trs_pos);
      REG_CLASS_SEP: rd_data = unpack_fields(shadow_class_sep);
      REG_ALPHA: rd_data = {23'b0, shadow_alpha};
      REG_POWER_MIN: rd_data = shadow_power_min;
      REG_NOISE_FLOOR: rd_data = {16'b0, shadow_noise_floor};
      REG_TARGET_START: rd_data = {27'b0, shadow_target_start};
      REG_STATUS: rd_data = status_word;
      REG_BURST_COUNT: rd_data = {16'b0, burst_count};
      REG_DROPPED: rd_data = {16'b0, dropped_count};
      REG_SEQUENCE_ERRORS: rd_data = {16'b0, sequence_error_count};
      REG_CLAMP_COUNT: rd_data = {16'b0, clamp_count};
      REG_LOW_POWER_COUNT: rd_data = {16'b0, low_power_count};
      REG_SYMBOL_CYCLES: rd_data = {16'b0, symbol_cycles};
      REG_FILTER_CYCLES: rd_data = {16'b0, filter_cycles};
      REG_SPREAD: rd_data = {8'b0, doppler_code, 8'b0, delay_code};
      REG_DOPPLER_NOISE: rd_data = {mean_doppler, noise};
      default: rd_data = '0;
    endcase
  end

endmodule
