// Four-phase crossing with held data

module handshake_crossing #(
  parameter int WIDTH = 1,
  parameter int SOURCE_HOLD = 0,
  parameter int SINK_HOLD = 0
) (
  input  logic             clk_source,
  input  logic             rst_source_n,
  input  logic             abort,
  input  logic             start,
  input  logic [WIDTH-1:0] data,
  output logic             idle,
  output logic             done,
  input  logic             clk_sink,
  input  logic             rst_sink_n,
  input  logic             enable,
  output logic             capture,
  output logic [WIDTH-1:0] held
);

  localparam int SOURCE_TIMER_W = $clog2(SOURCE_HOLD + 2);
  localparam int SINK_TIMER_W = $clog2(SINK_HOLD + 2);

  typedef enum logic [1:0] {
    WAIT,
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic [SOURCE_TIMER_W-1:0] source_timer;
  logic [SINK_TIMER_W-1:0] sink_timer;

  // Synchronize both handshake lines
  sync_bit u_request_sync (
    .clk (clk_sink),
    .d   (request),
    .q   (request_sync)
  );

  sync_bit u_acknowledge_sync (
    .clk (clk_source),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Source side
  // After a reset or an abort the source waits out SOURCE_HOLD cycles and a low
  // acknowledge, so that an acknowledge raised for a request from before the
  // reset can never be taken for a new one.
  always_ff @(posedge clk_source) begin
    done <= 1'b0;
    if (!rst_source_n) begin
      state <= WAIT;
      request <= 1'b0;
      source_timer <= SOURCE_TIMER_W'(SOURCE_HOLD);
    end else if (abort) begin
      state <= WAIT;
      request <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (source_timer != '0) begin
            source_timer <= source_timer - 1'b1;
          end else if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            state <= RELEASE;
            request <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the data for the whole handshake
  always_ff @(posedge clk_source) begin
    if (state == IDLE && start) begin
      held <= data;
    end
  end

  assign idle = (state == IDLE) && !abort;

  // Sink side
  // The sink ignores requests for SINK_HOLD cycles after its reset, by which time
  // the source has seen the reset and dropped any request from before it.
  always_ff @(posedge clk_sink) begin
    if (!rst_sink_n) begin
      acknowledge <= 1'b0;
      sink_timer <= SINK_TIMER_W'(SINK_HOLD);
    end else begin
      if (sink_timer != '0) begin
        sink_timer <= sink_timer - 1'b1;
      end
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign capture = rst_sink_n && (sink_timer == '0) && request_sync && !acknowledge && enable;

endmodule
