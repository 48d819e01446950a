// APB slave that passes each access to the core-domain register file over a four-phase handshake.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  request_address,      // word address
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,          // core domain
  input  logic [31:0] response_data,        // core domain, held by the handshake, 0 on an error
  input  logic        response_error,       // core domain, held by the handshake
  input  logic        core_ready            // core domain
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    RESPONSE
  } state_t;

  state_t state;
  logic   running;              // registered copy of rst_n, the one view of the reset for what the core sees
  logic   acknowledge_sync;
  logic   core_ready_sync;
  logic   refused;

  // CROSSINGS FROM THE CORE
  synchroniser u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchroniser u_core_ready_sync (
    .clk      (pclk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // An access the core cannot take ends at once with an error.
  assign refused = !core_ready_sync || paddr[1:0] != 2'b00;

  // RESET VIEW
  // The reset falls at any time relative to pclk, so the pickup (state and request) and the hold registers' load
  // take it from one register and always agree at an edge: an access is passed to the core with its own address and
  // data, or not at all. The outputs to the APB master take the reset directly.
  always_ff @(posedge pclk) begin
    running <= rst_n;
  end

  // REQUEST HOLD REGISTERS
  // These have no reset and load only out of reset, so an APB reset never changes them under a request that the
  // core may still be sampling.
  always_ff @(posedge pclk) begin
    if (running && state == IDLE && psel) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_write_data <= pwdata;
    end
  end

  // HANDSHAKE AND RESPONSE
  // An access starts on psel alone, so one whose setup phase fell in the last cycles of an APB reset is still
  // served. A request is raised only once the acknowledge of an earlier, aborted access has fallen. Losing the
  // core's ready flag in any phase ends the access with an error and drops the request.
  state_t      next_state;
  logic        next_request;
  logic        next_pready;
  logic        next_pslverr;
  logic [31:0] next_prdata;

  always_comb begin
    next_state = state;
    next_request = request;
    next_pready = 1'b0;
    next_pslverr = 1'b0;
    next_prdata = '0;
    case (state)
      IDLE: begin
        if (psel && refused) begin
          next_state = RESPONSE;
          next_pready = 1'b1;
          next_pslverr = 1'b1;
        end else if (psel) begin
          next_state = REQUEST;
          next_request = !acknowledge_sync;
        end
      end
      REQUEST: begin
        if (!core_ready_sync) begin
          next_state = RESPONSE;
          next_request = 1'b0;
          next_pready = 1'b1;
          next_pslverr = 1'b1;
        end else if (request && acknowledge_sync) begin
          next_state = RELEASE;
          next_request = 1'b0;
        end else if (!request) begin
          next_request = !acknowledge_sync;
        end
      end
      RELEASE: begin
        if (!core_ready_sync) begin
          next_state = RESPONSE;
          next_pready = 1'b1;
          next_pslverr = 1'b1;
        end else if (!acknowledge_sync) begin
          next_state = RESPONSE;
          next_pready = 1'b1;
          next_pslverr = response_error;
          if (!request_write) begin
            next_prdata = response_data;
          end
        end
      end
      RESPONSE: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!running) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      state <= next_state;
      request <= next_request;
    end
  end

  // The response goes to 0 at the first edge that sees the reset, and stays 0 until the pickup runs again.
  always_ff @(posedge pclk) begin
    if (!rst_n || !running) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= next_pready;
      pslverr <= next_pslverr;
      prdata <= next_prdata;
    end
  end

endmodule
