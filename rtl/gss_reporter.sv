// Peak reporter for unclipped events. We read the rows of one event through
// the fitter's read service, one request a row, and keep the largest peak
// sample with its row index and angle offset. The result is offered to the
// event output, and once it is taken the rows are released one a cycle.
module gss_reporter
  import gss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_valid,
  output logic         event_ready,
  input  event_t       event_in,
  output logic         rep_req,
  output logic [7:0]   rep_addr,
  input  logic         rep_grant,
  input  logic         rep_rdata_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] rep_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         release_valid,
  output logic [7:0]   release_ptr,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [95:0]  result_data
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    OFFER,
    RELEASE
  } state_t;

  state_t state;

  // current event
  // verilator lint_off UNUSEDSIGNAL
  event_t      current;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  request_row;
  logic [2:0]  response_row;
  logic [2:0]  release_row;
  logic [19:0] best_intensity;
  logic [2:0]  best_row;
  logic [3:0]  best_offset;

  function automatic logic [7:0] row_pointer(input logic [39:0] pointers, input logic [2:0] row);
    return pointers[8*row +: 8];
  endfunction

  // peak sample and angle offset of the returned row
  logic [19:0] peak_intensity;
  logic [3:0]  peak_angle_low;
  logic [3:0]  angle_offset;
  logic        row_wins;

  assign peak_intensity = rep_rdata[64+61:64+42];
  assign peak_angle_low = {rep_rdata[255], rep_rdata[191], rep_rdata[127], rep_rdata[63]};
  assign angle_offset   = peak_angle_low - current.angle[3:0];
  assign row_wins       = (response_row == 3'd0) || (peak_intensity > best_intensity);

  assign event_ready   = (state == IDLE);
  assign rep_req       = (state == READ) && (request_row != current.rows);
  assign rep_addr      = row_pointer(current.pointers, request_row);
  assign result_valid  = (state == OFFER);
  assign release_valid = (state == RELEASE);
  assign release_ptr   = row_pointer(current.pointers, release_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      current        <= '0;
      request_row    <= '0;
      response_row   <= '0;
      release_row    <= '0;
      best_intensity <= '0;
      best_row       <= '0;
      best_offset    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (event_valid) begin
            current      <= event_in;
            request_row  <= '0;
            response_row <= '0;
            release_row  <= '0;
            state        <= READ;
          end
        end

        READ: begin
          if (rep_req && rep_grant)
            request_row <= request_row + 1'b1;

          if (rep_rdata_valid) begin
            if (row_wins) begin
              best_intensity <= peak_intensity;
              best_row       <= response_row;
              best_offset    <= angle_offset;
            end
            response_row <= response_row + 1'b1;
            if (response_row + 1'b1 == current.rows)
              state <= OFFER;
          end
        end

        OFFER: begin
          if (result_ready)
            state <= RELEASE;
        end

        RELEASE: begin
          release_row <= release_row + 1'b1;
          if (release_row + 1'b1 == current.rows)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // result record
  logic [15:0] centre_scan;
  logic [11:0] centre_track;

  assign centre_scan  = {{4{best_offset[3]}}, best_offset, 8'd0};
  assign centre_track = {1'b0, best_row, 8'd0};

  assign result_data = {
    current.track,
    current.angle,
    4'd0, best_intensity,
    centre_scan,
    centre_track,
    current.rows,
    1'b0,
    1'b0,
    7'd0
  };

  // An event always has one to five rows.
  // verilator lint_off SYNCASYNCNET
  rows_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    (event_valid && event_ready) |-> (event_in.rows >= 3'd1 && event_in.rows <= 3'd5));
  // verilator lint_on SYNCASYNCNET

endmodule
