module result_queue_check
  import cpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         eq_valid,
  input  logic [127:0] eq_data,
  input  logic [3:0]   eq_symbol,
  input  logic         eq_slot_start,
  input  logic         eq_last,
  input  map_t         committed_map,
  input  logic         rd_ready
);

  // functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // extractor, estimator, phase unit and symbol buffer as connected in the core
  logic         eq_ready;
  logic         wr_open_ready;
  logic         wr_valid;
  logic [127:0] wr_data;
  logic         wr_first;
  descriptor_t  wr_desc;
  logic         wr_end;
  logic         wr_cut;

  logic         pilot_valid;
  logic         pilot_first;
  logic         pilot_last;
  logic [127:0] pilot_data;
  logic [1:0]   pilot_reference0;
  logic [1:0]   pilot_reference1;
  logic [3:0]   pilot_layers0;
  logic [3:0]   pilot_layers1;

  logic         event_ready;
  logic         event_valid;
  logic [2:0]   event_kind;
  logic [1:0]   event_step;
  logic [1:0]   event_shift;
  logic         event_slot_start;
  logic         event_release;
  logic         event_failed;
  logic         event_abort;
  events_t      events;

  ptrs_extractor u_extractor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .eq_valid        (eq_valid),
    .eq_ready        (eq_ready),
    .eq_data         (eq_data),
    .eq_symbol       (eq_symbol),
    .eq_slot_start   (eq_slot_start),
    .eq_last         (eq_last),
    .committed_map   (committed_map),
    .wr_open_ready   (wr_open_ready),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_first        (wr_first),
    .wr_desc         (wr_desc),
    .wr_end          (wr_end),
    .wr_cut          (wr_cut),
    .pilot_valid     (pilot_valid),
    .pilot_first     (pilot_first),
    .pilot_last      (pilot_last),
    .pilot_data      (pilot_data),
    .pilot_reference0(pilot_reference0),
    .pilot_reference1(pilot_reference1),
    .pilot_layers0   (pilot_layers0),
    .pilot_layers1   (pilot_layers1),
    .event_ready     (event_ready),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_step      (event_step),
    .event_shift     (event_shift),
    .event_slot_start(event_slot_start),
    .event_release   (event_release),
    .event_failed    (event_failed),
    .event_abort     (event_abort),
    .ev_length_error (events.length_error),
    .ev_release_error(events.release_error),
    .ev_lost_slot    (events.lost_slot),
    .ev_config_error (events.config_error),
    .ev_symbol_stored(events.symbol_stored)
  );

  logic        sum_valid;
  logic [27:0] sum_i0;
  logic [27:0] sum_q0;
  logic [27:0] sum_i1;
  logic [27:0] sum_q1;

  ptrs_estimator u_estimator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pilot_valid     (pilot_valid),
    .pilot_first     (pilot_first),
    .pilot_last      (pilot_last),
    .pilot_data      (pilot_data),
    .pilot_reference0(pilot_reference0),
    .pilot_reference1(pilot_reference1),
    .pilot_layers0   (pilot_layers0),
    .pilot_layers1   (pilot_layers1),
    .sum_valid       (sum_valid),
    .sum_i0          (sum_i0),
    .sum_q0          (sum_q0),
    .sum_i1          (sum_i1),
    .sum_q1          (sum_q1),
    .ev_saturation   (events.saturation)
  );

  logic        rot_valid;
  rotation_t   rot_data;
  logic [15:0] last_phase0;
  logic [15:0] last_phase1;

  phase_unit u_phase_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .event_ready     (event_ready),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_step      (event_step),
    .event_shift     (event_shift),
    .event_slot_start(event_slot_start),
    .event_release   (event_release),
    .event_failed    (event_failed),
    .event_abort     (event_abort),
    .sum_valid       (sum_valid),
    .sum_i0          (sum_i0),
    .sum_q0          (sum_q0),
    .sum_i1          (sum_i1),
    .sum_q1          (sum_q1),
    .rot_valid       (rot_valid),
    .rot_data        (rot_data),
    .ev_zero_sum     (events.zero_sum),
    .ev_estimate     (events.estimate),
    .last_phase0     (last_phase0),
    .last_phase1     (last_phase1)
  );

  logic         rd_valid;
  logic [127:0] rd_data;
  rotation_t    rd_rotation;
  descriptor_t  rd_desc;
  logic         rd_first;
  logic         rd_last;

  symbol_buffer u_symbol_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_first     (wr_first),
    .wr_desc      (wr_desc),
    .wr_end       (wr_end),
    .wr_cut       (wr_cut),
    .wr_open_ready(wr_open_ready),
    .rot_valid    (rot_valid),
    .rot_data     (rot_data),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_rotation  (rd_rotation),
    .rd_desc      (rd_desc),
    .rd_first     (rd_first),
    .rd_last      (rd_last)
  );

endmodule
