typedef struct {
  logic [63:0] header;
  logic [63:0] data;
  int feed;
} reply_t;

reply_t replies[$];
int unsigned next_tag;
int replies_seen;

// configuration shadow used to tell which frames the tiles accept
bit shadow_enable[FEEDS][16];
bit shadow_line_enable[FEEDS][LINES];
int shadow_port[FEEDS];

function automatic int unsigned session_ident(int feed, int session);
  return 32'h5E00_0000 | (feed << 12) | (session << 4) | 4'h3;
endfunction

function automatic void shadow_reset();
  for (int f = 0; f < feed_total; f++) begin
    for (int s = 0; s < session_slots; s++)
      shadow_enable[f][s] = 0;
    for (int l = 0; l < line_total; l++)
      shadow_line_enable[f][l] = 1;
    shadow_port[f] = UDP_PORT_RESET;
  end
endfunction

task automatic host_word(logic [63:0] data, bit last);
  @(posedge clk_core);
  #(HOST_DRIVE_NS);
  host_valid = 1'b1;
  host_data = data;
  host_last = last;
endtask

task automatic host_release();
  @(posedge clk_core);
  #(HOST_DRIVE_NS);
  host_valid = 1'b0;
  host_data = 64'd0;
  host_last = 1'b0;
endtask

function automatic logic [63:0] request_header(int opcode, int tag, int target, int address);
  return {8'(opcode), 8'(tag), 4'(target), 32'd0, 12'(address)};
endfunction

task automatic wait_reply(logic [63:0] header, output logic [63:0] data, output int status);
  reply_t reply;
  for (int cycle = 0; cycle < 3000; cycle++) begin
    for (int i = 0; i < replies.size(); i++) begin
      if (replies[i].header[55:48] == header[55:48]) begin
        reply = replies[i];
        replies.delete(i);
        if ({reply.header[63:44], reply.header[39:0]} != {header[63:44], header[39:0]})
          fail($sformatf("reply header %h to request %h", reply.header, header));
        if (reply.feed != int'(header[46:44]))
          fail($sformatf("reply to target %0d on out_feed %0d", header[47:44], reply.feed));
        status = int'(reply.header[43:40]);
        data = reply.data;
        return;
      end
    end
    @(posedge clk_core);
  end
  fail($sformatf("no reply to request %h", header));
  status = -1;
  data = 64'd0;
endtask

// one process sends every command and waits for its reply, so that the command
// sequence is built once however many call sites ask for it
typedef struct {
  logic [63:0] header;
  logic [63:0] wdata;
  int words;
  int ticket;
} command_t;

command_t commands[$];
int commands_issued;
int commands_served;
logic [63:0] command_data[int];
int command_status[int];

initial begin
  command_t command;
  logic [63:0] data;
  int status;
  forever begin
    wait (commands.size() != 0);
    command = commands.pop_front();
    host_word(command.header, command.words == 1);
    if (command.words == 2)
      host_word(command.wdata, 1'b1);
    host_release();
    wait_reply(command.header, data, status);
    command_data[command.ticket] = data;
    command_status[command.ticket] = status;
    commands_served++;
  end
end

task automatic host_command(logic [63:0] header, logic [63:0] wdata, int words,
                            output logic [63:0] rdata, output int status);
  command_t command;
  command.header = header;
  command.wdata = wdata;
  command.words = words;
  command.ticket = commands_issued;
  commands_issued++;
  commands.push_back(command);
  wait (commands_served > command.ticket);
  rdata = command_data[command.ticket];
  status = command_status[command.ticket];
  command_data.delete(command.ticket);
  command_status.delete(command.ticket);
endtask

task automatic cfg_access(bit write, int target, int address, logic [63:0] wdata,
                          output logic [63:0] rdata, output int status);
  logic [63:0] header;
  header = request_header(write ? 8'h02 : 8'h01, int'(next_tag[7:0]), target, address);
  next_tag++;
  host_command(header, wdata, write ? 2 : 1, rdata, status);
endtask

task automatic cfg_write(int target, int address, logic [63:0] wdata);
  logic [63:0] rdata;
  int status;
  cfg_access(1'b1, target, address, wdata, rdata, status);
  if (status != 0)
    fail($sformatf("write %0d:%h gave status %0d", target, address, status));
  else if (rdata != 64'd0)
    fail($sformatf("write %0d:%h replied data %h", target, address, rdata));
endtask

task automatic cfg_read(int target, int address, output logic [63:0] rdata);
  int status;
  cfg_access(1'b0, target, address, 64'd0, rdata, status);
  if (status != 0)
    fail($sformatf("read %0d:%h gave status %0d", target, address, status));
endtask

task automatic expect_register(int target, int address, logic [63:0] mask, logic [63:0] value, string name);
  logic [63:0] rdata;
  cfg_read(target, address, rdata);
  if ((rdata & mask) != (value & mask))
    fail($sformatf("%s (target %0d address %h) read %h, expected %h under mask %h",
                   name, target, address, rdata, value, mask));
endtask

task automatic write_session(int feed, int session, bit enable);
  cfg_write(feed, session, {31'd0, enable, session_ident(feed, session)});
  shadow_enable[feed][session] = enable;
  reference_readopt(feed, session);
endtask

task automatic configure_feeds(int feed_mask, int sessions);
  for (int f = 0; f < feed_total; f++)
    if (feed_mask[f])
      for (int s = 0; s < sessions; s++)
        write_session(f, s, 1'b1);
endtask

task automatic write_control(int feed, int line_mask, int port);
  cfg_write(feed, 12'h021, {32'd0, 16'(port), 12'd0, 4'(line_mask)});
  for (int l = 0; l < line_total; l++)
    shadow_line_enable[feed][l] = line_mask[l];
  shadow_port[feed] = port;
endtask

function automatic int line_count_address(int line, int kind);
  return 12'h080 + 8 * line + kind;
endfunction
