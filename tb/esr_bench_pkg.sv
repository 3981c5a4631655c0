// Rossland-ESR bench probes

package esr_bench;

  // Queue SRAM writes, as the macro models capture them
  real         write_time [$];
  int          write_zone [$];
  logic [8:0]  write_address [$];
  logic [31:0] write_data [$];

  // Take the zone from the instance name, which holds g_zone[3] for zone 3 in the RTL and in both netlists,
  // whatever the separators around it. A name that gives no zone returns -1.
  function automatic int zone_of(input string path);
    string key;
    key = "g_zone[";
    for (int start = 0; start + key.len() < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key && path[start + key.len() + 1] == "]") begin
        if (path[start + key.len()] >= "0" && path[start + key.len()] <= "7") begin
          return int'(path[start + key.len()] - "0");
        end
      end
    end
    return -1;
  endfunction

  function automatic void record_write(input int zone, input logic [8:0] address, input logic [31:0] data,
                                       input real at);
    write_time.push_back(at);
    write_zone.push_back(zone);
    write_address.push_back(address);
    write_data.push_back(data);
  endfunction

endpackage
