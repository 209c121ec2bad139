module pimc_cfg (
  input  logic             clk,
  input  logic             clk_div4,
  input  logic             rst,
  input  logic [1:0]       phase,
  input  logic             step,
  input  logic             req,
  input  logic             req_write,
  input  logic [1:0]       req_branch,
  input  logic [7:0]       req_offset,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic [3:0][8:0]  delay_iq,
  output logic [3:0][16:0] delay_env,
  output logic [3:0]       delay_load,
  output logic [3:0]       cfg_sel,
  output logic [3:0]       cfg_write,
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_rvalid
);

  localparam logic [7:0] DELAY_IQ = 8'h04;
  localparam logic [7:0] DELAY_ENV = 8'h08;
  localparam logic [7:0] UPDATES = 8'h0C;

  // request synchronizer
  logic req_seen;

  pimc_sync_bit u_req_sync (
    .clk (clk_div4),
    .d   (req),
    .q   (req_seen)
  );

  // Requests are ignored for eight cycles after the reset. One that the hclk
  // side raised before it saw the reset can still rise here afterwards, and
  // that side ends it with ERROR, so it must not be performed. The hclk side
  // raises no new request until this wait is over.
  logic [3:0] drain;

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      drain <= 4'd8;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  // access sequence
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    RESPONSE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [1:0]  access_branch;
  logic [7:0]  access_offset;
  logic [31:0] access_wdata;
  logic [3:0]  select;
  logic [3:0]  response_valid;
  logic [3:0][31:0] response_data;

  // the request bundle has been stable since the request rose
  always_ff @(posedge clk_div4) begin
    if (state == IDLE && req_seen) begin
      access_write <= req_write;
      access_branch <= req_branch;
      access_offset <= req_offset;
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
      select <= '0;
      delay_iq <= '0;
      delay_env <= '0;
      delay_load <= '0;
    end else begin
      select <= '0;
      delay_load <= '0;
      case (state)
        WAIT_LOW: begin
          if (!req_seen && drain == 4'd0) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_offset == DELAY_IQ || access_offset == DELAY_ENV) begin
            if (access_write) begin
              delay_load[access_branch] <= 1'b1;
              if (access_offset == DELAY_IQ) begin
                delay_iq[access_branch] <= access_wdata[8:0];
              end else begin
                delay_env[access_branch] <= access_wdata[16:0];
              end
            end
            ack <= 1'b1;
            state <= WAIT_LOW;
          end else if (access_write) begin
            select[access_branch] <= access_offset != UPDATES;
            ack <= 1'b1;
            state <= WAIT_LOW;
          end else begin
            select[access_branch] <= 1'b1;
            state <= RESPONSE;
          end
        end
        RESPONSE: begin
          if (response_valid[access_branch]) begin
            ack <= 1'b1;
            state <= WAIT_LOW;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // read data, held while the acknowledge is high
  always_ff @(posedge clk_div4) begin
    if (state == ACCESS && access_offset == DELAY_IQ) begin
      ack_rdata <= {23'd0, delay_iq[access_branch]};
    end else if (state == ACCESS && access_offset == DELAY_ENV) begin
      ack_rdata <= {15'd0, delay_env[access_branch]};
    end else if (state == RESPONSE) begin
      ack_rdata <= response_data[access_branch];
    end
  end

  // boundary registers next to each partition
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_sel <= '0;
    end else if (phase == 2'd0 && step) begin
      cfg_sel <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0 && step) begin
      for (int b = 0; b < 4; b++) begin
        cfg_write[b] <= access_write;
        cfg_addr[b] <= access_offset;
        cfg_wdata[b] <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= '0;
    end else if (phase == 2'd1 && step) begin
      response_valid <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1 && step) begin
      response_data <= cfg_rdata;
    end
  end

endmodule
