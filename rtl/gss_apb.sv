// APB side of the bridge. We hold one access and pass it to the core domain
// with a four-phase request and acknowledge, extending the transfer with
// apb_pready until the acknowledge returns. A synchronized core-reset flag
// ends every access with apb_pslverr while the core domain is in reset.
module gss_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_in,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t state;

  // core-reset flag
  logic core_rst_n_async;
  logic core_up;

  gss_reset_sync u_core_flag (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_async)
  );

  // The flag asserts asynchronously, so it passes through two more flops
  // before any logic uses it. They reset to "core down" because the bridge
  // cannot tell the state of the core domain until they have sampled it.
  gss_sync u_core_flag_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n_async),
    .q     (core_up)
  );

  // Acknowledge synchronizer on the inverted level, so that after an APB
  // reset the bridge assumes the acknowledge may still be high and waits
  // until it has seen it low before it raises a new request.
  logic ack_low;

  gss_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (~ack),
    .q     (ack_low)
  );

  // access phase not yet answered
  logic access;

  assign access = apb_psel && apb_penable && !apb_pready;

  // handshake and response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      case (state)
        IDLE: begin
          if (access && ack_low) begin
            if (core_up) begin
              req   <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end

        WAIT_ACK: begin
          if (!core_up) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= WAIT_RELEASE;
          end else if (!ack_low) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata  <= ack_rdata;
            state       <= WAIT_RELEASE;
          end
        end

        WAIT_RELEASE: begin
          if (ack_low)
            state <= IDLE;
        end

        default: begin
          req   <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Held access, loaded with the request and never reset, so that a reset in
  // mid-handshake cannot turn the access into another one.
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && access && ack_low && core_up) begin
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // bridge checks
  // verilator lint_off SYNCASYNCNET
  request_held: assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
    (req && core_up && ack_low) |=> req);

  ready_one_cycle: assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
    apb_pready |=> !apb_pready);
  // verilator lint_on SYNCASYNCNET

endmodule
