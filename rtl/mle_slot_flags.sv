// In-use, valid and fresh flags of the 1,024 table slots

module mle_slot_flags (
  input  logic            clk,
  input  logic            rst_n_sync,

  input  logic [7:0]      lookup_free_set,
  output logic [3:0]      lookup_in_use,
  input  logic [7:0]      lookup_match_set,
  output logic [3:0]      lookup_valid,
  output logic [3:0]      lookup_fresh,

  input  logic            place_enable,
  input  logic [9:0]      place_slot,

  // Two ports clear valid and fresh: selections, and exhaustions or new winners
  input  logic            select_enable,
  input  logic [9:0]      select_slot,
  input  logic            select_clear_valid,
  input  logic            select_clear_fresh,

  input  logic            clear_enable,
  input  logic [9:0]      clear_slot,
  input  logic            clear_valid,
  input  logic            clear_fresh,

  input  logic [2:0]      unlink_enable,
  input  logic [2:0][9:0] unlink_slot
);

  // Slot index is {way, set}
  logic [255:0][3:0] in_use_q;
  logic [255:0][3:0] valid_q;
  logic [255:0][3:0] fresh_q;

  assign lookup_in_use = in_use_q[lookup_free_set];
  assign lookup_valid = valid_q[lookup_match_set];
  assign lookup_fresh = fresh_q[lookup_match_set];

  for (genvar set = 0; set < 256; set++) begin : g_set
    logic       place_row;
    logic       select_row;
    logic       clear_row;
    logic [2:0] unlink_row;

    assign place_row = place_enable & (place_slot[7:0] == 8'(set));
    assign select_row = select_enable & (select_slot[7:0] == 8'(set));
    assign clear_row = clear_enable & (clear_slot[7:0] == 8'(set));
    for (genvar port = 0; port < 3; port++) begin : g_port
      assign unlink_row[port] = unlink_enable[port] & (unlink_slot[port][7:0] == 8'(set));
    end

    for (genvar way = 0; way < 4; way++) begin : g_way
      logic place_here;
      logic select_here;
      logic clear_here;
      logic unlink_here;

      assign place_here = place_row & (place_slot[9:8] == 2'(way));
      assign select_here = select_row & (select_slot[9:8] == 2'(way));
      assign clear_here = clear_row & (clear_slot[9:8] == 2'(way));
      assign unlink_here = (unlink_row[0] & (unlink_slot[0][9:8] == 2'(way)))
                         | (unlink_row[1] & (unlink_slot[1][9:8] == 2'(way)))
                         | (unlink_row[2] & (unlink_slot[2][9:8] == 2'(way)));

      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          in_use_q[set][way] <= 1'b0;
          valid_q[set][way] <= 1'b0;
          fresh_q[set][way] <= 1'b0;
        end else begin
          if (place_here) begin
            in_use_q[set][way] <= 1'b1;
          end else if (unlink_here) begin
            in_use_q[set][way] <= 1'b0;
          end

          if (place_here) begin
            valid_q[set][way] <= 1'b1;
          end else if ((clear_here && clear_valid) || (select_here && select_clear_valid)) begin
            valid_q[set][way] <= 1'b0;
          end

          if (place_here) begin
            fresh_q[set][way] <= 1'b1;
          end else if ((clear_here && clear_fresh) || (select_here && select_clear_fresh)) begin
            fresh_q[set][way] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
