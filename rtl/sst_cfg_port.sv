// Register port front end on clk_cfg.
module sst_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,        // rst_core_n, released on clk

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        core_request,      // to clk_core, synchronized there
  output logic        core_write,        // held fields, stable while core_request is high
  output logic [7:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,  // from clk_core
  input  logic [31:0] core_read_data     // stable while core_acknowledge is high
);

  typedef enum logic [1:0] {
    CLOSE,
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t     state;
  logic       request_seen;
  logic       acknowledge_seen;
  logic [1:0] settle_count;

  // PORT EDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= cfg_req;
    end
  end

  // The fields carry no reset, so that an access that has crossed to the
  // core completes with its own address and data through rst_cfg_n.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      core_write <= cfg_write;
      core_address <= cfg_addr;
      core_write_data <= cfg_wdata;
    end
  end

  // The core reset clears the acknowledge synchronizer as it asserts, so an
  // acknowledge still crossing is dropped. The request stays high, and the
  // core performs the access again after its release.
  logic acknowledge_rst_n;

  assign acknowledge_rst_n = rst_n && core_rst_n;

  sst_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (acknowledge_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_seen)
  );

  // HANDSHAKE
  // After a reset the front end waits three cycles before it looks at the
  // acknowledge. A request that had reached the core's synchronizer is then
  // acknowledged and closed there before the next one is raised. In BUSY the
  // state and core_request follow cfg_ack a cycle later, so a core reset at
  // the edge that takes the acknowledge cannot split the handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLOSE;
      settle_count <= 2'd3;
      core_request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        CLOSE: begin
          if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
          end else if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            core_request <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!cfg_ack) begin
            cfg_ack <= acknowledge_seen;
          end else begin
            core_request <= 1'b0;
            state <= DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            cfg_ack <= 1'b0;
            state <= CLOSE;
          end
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (state == BUSY && !cfg_ack && acknowledge_seen && !core_write) begin
      cfg_rdata <= core_read_data;
    end
  end

endmodule
