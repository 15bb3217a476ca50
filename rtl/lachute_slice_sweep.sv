// Sweep and clear sequencer

module lachute_slice_sweep
  import lachute_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start_sweep,
  input  logic                         start_clear,
  input  logic                         command_epoch,
  output logic                         active,
  output logic                         active_next,
  output logic                         sweep_issue,
  output logic                         clear_issue,
  output logic [BANK_ADDRESS_BITS-1:0] word,
  output logic                         epoch
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    TAIL
  } phase_t;

  localparam logic [BANK_ADDRESS_BITS-1:0] LAST_WORD = BANK_ADDRESS_BITS'(BANK_WORDS - 1);
  localparam logic [BANK_ADDRESS_BITS-1:0] LAST_TAIL = BANK_ADDRESS_BITS'(1);

  phase_t phase;
  phase_t phase_next;
  logic   clear_mode;

  // Step through the phases
  // WAIT lets the last update ahead of the command reach its bank before the first sweep read.
  // TAIL holds the sequencer active until the last word has been written.
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start_sweep | start_clear) begin
          phase_next = WAIT;
        end
      end
      WAIT: begin
        phase_next = RUN;
      end
      RUN: begin
        if (word == LAST_WORD) begin
          phase_next = TAIL;
        end
      end
      default: begin
        if (word == LAST_TAIL) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Capture the command
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      clear_mode <= start_clear;
      epoch <= command_epoch;
    end
  end

  // Count words, then the tail cycles
  always_ff @(posedge clk) begin
    if (phase == WAIT) begin
      word <= '0;
    end else if (phase != IDLE) begin
      word <= word + BANK_ADDRESS_BITS'(1);
    end
  end

  assign active = phase != IDLE;
  assign active_next = phase_next != IDLE;
  assign sweep_issue = (phase == RUN) & !clear_mode;
  assign clear_issue = (phase == RUN) & clear_mode;

endmodule
