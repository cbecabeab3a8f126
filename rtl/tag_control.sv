// Symbol tracker

module tag_control
  import demap_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                tag_valid,
  input  logic [11:0]         tag,
  input  logic                configured,
  input  logic                slot_write,
  input  logic [6:0]          slot_value,
  input  logic                clear_seq_error,
  output logic                symbol_start,
  output logic                out_valid,
  output logic                out_start,
  output logic [3:0]          out_symbol,
  output logic [4:0]          out_segment,
  output logic [7:0]          out_visit,
  output logic                out_pilot,
  output logic                out_chvalid,
  output logic [6:0]          slot,
  output logic                slot_loaded,
  output logic                slot_pending,
  output logic [CARRIERS-1:0] carrier_valid,
  output logic [15:0]         seq_errors,
  output logic                seq_error
);

  logic [4:0] segment;
  logic [3:0] symbol;
  logic       pilot;
  logic [3:0] current_symbol;
  logic       open;
  logic       armed;
  logic [4:0] next_segment;
  logic [7:0] next_visit;
  logic       symbol_ok;
  logic [6:0] pending_value;
  logic       follow;
  logic       accept;
  logic       error;
  logic [7:0] visit;
  logic [1:0] carrier;
  logic       last_of_carrier;
  logic       slot_loaded_next;

  assign segment = tag[4:0];
  assign pilot = tag[5];
  assign symbol = tag[9:6];

  // Classify the transfer
  // Until the core holds the register values every transfer is dropped without a count.
  assign symbol_start = tag_valid && configured && (segment == 5'd0) && (symbol != current_symbol);
  assign follow = tag_valid && configured && open && (segment == next_segment) && (symbol == current_symbol);
  assign accept = symbol_start || follow;
  assign error = (symbol_start && open) || (tag_valid && configured && !accept && armed);

  assign visit = symbol_start ? 8'd0 : next_visit;
  assign carrier = 2'(segment >> CARRIER_LSB);
  assign last_of_carrier = (segment[CARRIER_LSB-1:0] == '1) && (visit == 8'(VISITS - 1));
  assign slot_loaded_next = (symbol_start && symbol == 4'd0 && slot_pending) || slot_loaded;

  // Follow the rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_symbol <= 4'd15;
      open <= 1'b0;
      armed <= 1'b0;
      next_segment <= 5'd0;
      next_visit <= 8'd0;
    end else if (accept) begin
      if (symbol_start) begin
        current_symbol <= symbol;
        armed <= 1'b1;
      end
      next_segment <= segment + 1'b1;
      if (segment == 5'd31) begin
        next_visit <= visit + 1'b1;
      end else begin
        next_visit <= visit;
      end
      open <= !((segment == 5'd31) && (visit == 8'(VISITS - 1)));
    end else if (tag_valid && configured) begin
      open <= 1'b0;
      armed <= 1'b0;
    end
  end

  // Count sequence errors, holding at the top count
  // The flag's clear also restarts the count through the reset term, so it wins over an
  // error in the same cycle, where the flag below lets the error win.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_seq_error) begin
      seq_errors <= '0;
    end else if (error && seq_errors != '1) begin
      seq_errors <= seq_errors + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_error <= 1'b0;
    end else if (error) begin
      seq_error <= 1'b1;
    end else if (clear_seq_error) begin
      seq_error <= 1'b0;
    end
  end

  // Step or load the slot counter at symbol 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      slot_loaded <= 1'b0;
      slot_pending <= 1'b0;
      symbol_ok <= 1'b0;
    end else begin
      if (symbol_start && symbol == 4'd0) begin
        if (slot_pending) begin
          slot <= pending_value;
        end else if (slot == 7'd79) begin
          slot <= '0;
        end else begin
          slot <= slot + 1'b1;
        end
      end
      slot_loaded <= slot_loaded_next;
      if (slot_write) begin
        slot_pending <= 1'b1;
      end else if (symbol_start && symbol == 4'd0) begin
        slot_pending <= 1'b0;
      end
      if (symbol_start) begin
        symbol_ok <= slot_loaded_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      pending_value <= slot_value;
    end
  end

  // Set a carrier's valid flag at the end of its pilot symbol, clear all on an error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_valid <= '0;
    end else if (error) begin
      carrier_valid <= '0;
    end else if (follow && pilot && last_of_carrier && symbol_ok) begin
      carrier_valid[carrier] <= 1'b1;
    end
  end

  // Register the transfer context
  // An early symbol start clears the flags in its own edge, so its transfer takes the
  // cleared value here and not the old one from the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    out_start <= symbol_start;
    out_symbol <= symbol;
    out_segment <= segment;
    out_visit <= visit;
    out_pilot <= pilot;
    out_chvalid <= carrier_valid[carrier] && !error;
  end

endmodule
