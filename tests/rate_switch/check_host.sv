// ============================================================================
// check_host.sv : host traffic and read-data scoreboard for the checks
// ============================================================================

module check_host (
  input  logic         clk_core,
  input  logic         rst_core_n,

  output logic         host_cmd_valid,
  input  logic         host_cmd_ready,
  output logic         host_cmd_write,
  output logic         host_cmd_partial,
  output logic [27:0]  host_cmd_addr,
  output logic [7:0]   host_cmd_tag,

  output logic         host_wr_valid,
  input  logic         host_wr_ready,
  output logic [127:0] host_wr_data,
  output logic [15:0]  host_wr_be,
  output logic         host_wr_last,

  input  logic [3:0]   rd_valid,
  input  logic [127:0] rd_data [4],
  input  logic [7:0]   rd_tag [4],
  input  logic [3:0]   rd_first,
  input  logic [3:0]   rd_last,
  input  logic [1:0]   rd_status [4]
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS      = 4;
  localparam int LINE_BEATS = 16;
  localparam int TAGS       = 256;

  typedef logic [127:0] line_t [LINE_BEATS];
  typedef logic [15:0]  enables_t [LINE_BEATS];

  typedef struct {
    bit       write;
    bit       partial;
    int       port;
    int       line;
    int       tag;
    line_t    data;
    enables_t enables;
    bit       unchecked;
    bit [2:0] allowed;
  } command_t;

  // --------------------------------------------------------------------------
  // Settings and results, read and set by the bench
  // --------------------------------------------------------------------------

  bit     issue = 1'b0;
  bit     check_data = 1'b1;
  int     lines_per_port = 16;
  int     write_percent = 25;
  int     issue_percent = 90;

  // The next write to this port leaves with a bit flipped that the model
  // never sees, to show that the comparison catches a wrong line.
  int     flip_write_port = -1;

  // Commands queued by a bench go out before random ones, one a cycle
  command_t directed [$];

  int     errors = 0;
  int     reads_accepted [PORTS] = '{0, 0, 0, 0};
  int     writes_accepted [PORTS] = '{0, 0, 0, 0};
  int     lines_checked [PORTS] = '{0, 0, 0, 0};
  int     lines_compared [PORTS] = '{0, 0, 0, 0};
  real    last_return [PORTS] = '{0.0, 0.0, 0.0, 0.0};

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0.3f ns: host: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Model of the memory as the host wrote it
  // --------------------------------------------------------------------------

  line_t    written [int];
  command_t outstanding [PORTS][int];
  int       next_tag [PORTS] = '{0, 0, 0, 0};

  // Lines whose last write may have been lost to a core reset are not
  // compared, and may return with any status, until a full-line write.
  bit       uncertain [int];

  function automatic line_t expected_line(int host_address);
    line_t blank;
    if (written.exists(host_address)) return written[host_address];
    foreach (blank[k]) blank[k] = '0;
    return blank;
  endfunction

  function automatic void forget_written();
    foreach (written[address]) uncertain[address] = 1'b1;
  endfunction

  function automatic int reads_outstanding(int port);
    return outstanding[port].num();
  endfunction

  function automatic int all_outstanding();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) count += outstanding[p].num();
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  bit         cmd_pending = 1'b0;
  bit         cmd_taken = 1'b0;
  command_t   current;
  command_t   write_queue [$];
  int         beat = 0;
  bit         beat_taken = 1'b0;

  logic [3:0] in_line = '0;
  int         line_beat [PORTS];
  int         line_tag [PORTS];
  logic [1:0] line_status [PORTS];
  bit         line_wrong [PORTS];

  // --------------------------------------------------------------------------
  // Command channel
  // --------------------------------------------------------------------------

  function automatic int free_tag(int port);
    int tag;
    tag = next_tag[port];
    while (outstanding[port].exists(tag)) tag = (tag + 1) % TAGS;
    next_tag[port] = (tag + 1) % TAGS;
    return tag;
  endfunction

  function automatic command_t make_command(bit write, bit partial, int port, int line);
    command_t command;
    command.write = write;
    command.partial = write && partial;
    command.port = port;
    command.line = line;
    command.tag = 0;
    foreach (command.data[k]) command.data[k] = {$urandom, $urandom, $urandom, $urandom};
    foreach (command.enables[k]) command.enables[k] = '1;
    if (command.partial) begin
      foreach (command.enables[k]) command.enables[k] = 16'($urandom);
    end
    return command;
  endfunction

  function automatic command_t new_command();
    int  port;
    int  line;
    bit  write;
    command_t command;
    port = $urandom_range(PORTS - 1);
    line = $urandom_range(lines_per_port - 1);
    write = $urandom_range(99) < write_percent;
    command = make_command(write, 1'b0, port, line);
    if (!write) command.tag = free_tag(port);
    return command;
  endfunction

  function automatic void queue_read(int port, int line);
    directed.push_back(make_command(1'b0, 1'b0, port, line));
  endfunction

  function automatic void queue_write(int port, int line, bit partial = 1'b0);
    directed.push_back(make_command(1'b1, partial, port, line));
  endfunction

  function automatic void accept(command_t command);
    int host_address;
    line_t merged;
    host_address = (command.line << 2) | command.port;
    if (command.write) begin
      merged = expected_line(host_address);
      foreach (merged[k]) begin
        for (int b = 0; b < 16; b++) begin
          if (command.enables[k][b]) merged[k][8*b +: 8] = command.data[k][8*b +: 8];
        end
      end
      written[host_address] = merged;
      if (!command.partial) uncertain.delete(host_address);
      writes_accepted[command.port]++;
      write_queue.push_back(command);
    end else begin
      command.data = expected_line(host_address);
      command.unchecked = uncertain.exists(host_address);
      command.allowed = command.unchecked ? 3'b111 : 3'b001;
      outstanding[command.port][command.tag] = command;
      reads_accepted[command.port]++;
    end
  endfunction

  function automatic void drive_command();
    if (cmd_taken) begin
      accept(current);
      cmd_pending = 1'b0;
    end
    if (!cmd_pending && directed.size() > 0) begin
      current = directed.pop_front();
      if (!current.write) current.tag = free_tag(current.port);
      cmd_pending = 1'b1;
    end else if (!cmd_pending && issue && $urandom_range(99) < issue_percent) begin
      current = new_command();
      cmd_pending = 1'b1;
    end
    host_cmd_valid = cmd_pending;
    host_cmd_write = cmd_pending ? current.write : 1'b0;
    host_cmd_partial = cmd_pending ? current.partial : 1'b0;
    host_cmd_addr = cmd_pending ? ((current.line << 2) | current.port) : '0;
    host_cmd_tag = cmd_pending ? current.tag[7:0] : '0;
    cmd_taken = cmd_pending && (host_cmd_ready === 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Write-data channel, in command order
  // --------------------------------------------------------------------------

  function automatic void drive_write_data();
    logic [127:0] data;
    if (beat_taken) begin
      beat++;
      if (beat == LINE_BEATS) begin
        void'(write_queue.pop_front());
        beat = 0;
      end
    end
    if (write_queue.size() == 0) begin
      host_wr_be = '1;
      host_wr_valid = 1'b0;
      host_wr_data = '0;
      host_wr_last = 1'b0;
      beat_taken = 1'b0;
      return;
    end
    data = write_queue[0].data[beat];
    if (write_queue[0].port == flip_write_port && beat == 3) begin
      data[77] = !data[77];
      flip_write_port = -1;
      $display("NOTE %0.3f ns: host: write to port %0d line 0x%0h sent with bit 77 of beat 3 flipped",
               $realtime, write_queue[0].port, write_queue[0].line);
    end
    host_wr_valid = 1'b1;
    host_wr_data = data;
    host_wr_be = write_queue[0].enables[beat];
    host_wr_last = (beat == LINE_BEATS - 1);
    beat_taken = (host_wr_ready === 1'b1);
  endfunction

  // A core reset drops every command that the block holds
  function automatic void abandon();
    cmd_pending = 1'b0;
    cmd_taken = 1'b0;
    beat_taken = 1'b0;
    beat = 0;
    write_queue.delete();
    for (int p = 0; p < PORTS; p++) outstanding[p].delete();
    in_line = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  function automatic void check_return(int port);
    command_t command;

    if (rd_valid[port] !== 1'b1) begin
      if (rd_valid[port] !== 1'b0) fail($sformatf("port %0d read valid is %b", port, rd_valid[port]));
      if (in_line[port]) fail($sformatf("port %0d line of tag %0d stopped after %0d beats", port, line_tag[port], line_beat[port]));
      in_line[port] = 1'b0;
      return;
    end

    if (rd_first[port] === 1'b1) begin
      if (in_line[port]) fail($sformatf("port %0d first beat inside the line of tag %0d", port, line_tag[port]));
      if (!outstanding[port].exists(int'(rd_tag[port]))) begin
        fail($sformatf("port %0d returned tag %0d, which no read is waiting for", port, rd_tag[port]));
        in_line[port] = 1'b0;
        return;
      end
      in_line[port] = 1'b1;
      line_beat[port] = 0;
      line_tag[port] = int'(rd_tag[port]);
      line_status[port] = rd_status[port];
      line_wrong[port] = 1'b0;
      command = outstanding[port][line_tag[port]];
      if (check_data && ($isunknown(rd_status[port]) || rd_status[port] > 2'd2 || !command.allowed[rd_status[port]])) begin
        fail($sformatf("port %0d line 0x%0h tag %0d returned with status %0d", port, command.line, line_tag[port],
                       rd_status[port]));
      end
    end else if (!in_line[port]) begin
      fail($sformatf("port %0d beat outside a line (first %b, tag %0d)", port, rd_first[port], rd_tag[port]));
      return;
    end

    command = outstanding[port][line_tag[port]];
    if (rd_tag[port] !== line_tag[port][7:0]) fail($sformatf("port %0d tag changed inside a line", port));
    if (rd_status[port] !== line_status[port]) fail($sformatf("port %0d status changed inside a line", port));
    if (rd_last[port] !== (line_beat[port] == LINE_BEATS - 1)) begin
      fail($sformatf("port %0d last is %b on beat %0d", port, rd_last[port], line_beat[port]));
    end
    if (check_data && !command.unchecked && line_status[port] !== 2'd2 && !line_wrong[port] &&
        rd_data[port] !== command.data[line_beat[port]]) begin
      fail($sformatf("port %0d line 0x%0h tag %0d beat %0d reads %h, written %h", port, command.line, line_tag[port],
                     line_beat[port], rd_data[port], command.data[line_beat[port]]));
      line_wrong[port] = 1'b1;
    end

    line_beat[port]++;
    if (line_beat[port] == LINE_BEATS) begin
      if (check_data && !command.unchecked && line_status[port] !== 2'd2) lines_compared[port]++;
      outstanding[port].delete(line_tag[port]);
      lines_checked[port]++;
      last_return[port] = $realtime;
      in_line[port] = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // One core cycle, prepared at the falling edge
  // --------------------------------------------------------------------------

  // Ready comes from registers, so the value seen here is the one that the
  // next rising edge samples.
  initial begin
    host_cmd_valid = 1'b0;
    host_cmd_write = 1'b0;
    host_cmd_partial = 1'b0;
    host_cmd_addr = '0;
    host_cmd_tag = '0;
    host_wr_valid = 1'b0;
    host_wr_data = '0;
    host_wr_be = '0;
    host_wr_last = 1'b0;
    forever begin
      @(negedge clk_core);
      // Returns are judged once the reset has acted and until it comes again
      if (rst_core_n === 1'b1) begin
        for (int p = 0; p < PORTS; p++) check_return(p);
      end else begin
        in_line = '0;
      end
      drive_command();
      drive_write_data();
    end
  end

endmodule
