`timescale 1ns/1ps

// List vectors and their parser for the ponderosa_nms testbench.
package nms_tb_pkg;

  // One list as the vector file gives it
  class nms_list;
    string name;
    bit [15:0] thresh;
    bit [7:0] decay;
    bit [9:0] limit;
    bit [79:0] beats[$];          // the last one carries tlast
    bit [95:0] kept[$];           // expected words in rank order
    int count;
    bit overflow;
  endclass

  // One sending of a list and what the testbench saw of it
  class nms_job;
    nms_list list;
    bit hold_last;                // last beat is not offered while set
    bit first_done;
    bit last_done;
    bit ended;
    bit abandoned;
    int unsigned first_cycle;
    real first_time;
    int unsigned last_cycle;
    int unsigned end_cycle;
    int unsigned tag;
    int unsigned kept_seen;
    int unsigned table_seen;      // kept boxes at their tabled cycles
    int unsigned kept_cycles[$];
    bit [31:0] status_word;

    function new(nms_list list);
      this.list = list;
    endfunction
  endclass

  // One APB transfer
  class apb_transfer;
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit slverr;
    real done_time;
  endclass

  // VECTOR FILE
  // Fills lists from a file of the reference model's generator. Returns an
  // empty string, or what is wrong with the file.
  function automatic string load_lists(string path, ref nms_list lists[$], output int num_tiles);
    int fd;
    int line_number;
    string line;
    string where;
    bit [15:0] thresh;
    bit [7:0] decay;
    bit [9:0] limit;
    nms_list open_list;
    nms_list closed_list;
    bit [79:0] tdata;
    int tlast;
    bit [95:0] word;
    int count;
    int overflow;
    int fields;

    lists.delete();
    num_tiles = -1;
    thresh = 16'h0000;
    decay = 8'h20;
    limit = 10'h100;
    open_list = null;
    closed_list = null;
    fd = $fopen(path, "r");
    if (fd == 0)
      return $sformatf("cannot open %s", path);

    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      where = $sformatf("%s:%0d", path, line_number);
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ")
        continue;

      case (line[0])
        "N": begin
          fields = $sscanf(line, "N %d", num_tiles);
          if (fields != 1)
            return $sformatf("%s: bad N line", where);
        end

        "C": begin
          fields = $sscanf(line, "C %h %h %h", thresh, decay, limit);
          if (fields != 3)
            return $sformatf("%s: bad C line", where);
          if (open_list != null)
            return $sformatf("%s: configuration inside a list", where);
        end

        "B": begin
          fields = $sscanf(line, "B %h %d", tdata, tlast);
          if (fields != 2 || tlast < 0 || tlast > 1)
            return $sformatf("%s: bad B line", where);
          if (closed_list != null)
            return $sformatf("%s: beat before the E line of the list above", where);
          if (open_list == null) begin
            open_list = new();
            open_list.name = $sformatf("%s list %0d", path, lists.size());
            open_list.thresh = thresh;
            open_list.decay = decay;
            open_list.limit = limit;
          end
          open_list.beats.push_back(tdata);
          if (tlast == 1) begin
            closed_list = open_list;
            open_list = null;
          end
        end

        "K": begin
          fields = $sscanf(line, "K %h", word);
          if (fields != 1)
            return $sformatf("%s: bad K line", where);
          if (closed_list == null)
            return $sformatf("%s: kept word outside a closed list", where);
          if (word[89:80] != closed_list.kept.size())
            return $sformatf("%s: rank field %0d, expected %0d", where, word[89:80], closed_list.kept.size());
          if (word[95:90] != lists.size() % 64)
            return $sformatf("%s: tag field %0d, expected %0d", where, word[95:90], lists.size() % 64);
          closed_list.kept.push_back(word);
        end

        "E": begin
          fields = $sscanf(line, "E %d %d", count, overflow);
          if (fields != 2 || overflow < 0 || overflow > 1)
            return $sformatf("%s: bad E line", where);
          if (closed_list == null)
            return $sformatf("%s: E line outside a closed list", where);
          if (count != closed_list.kept.size())
            return $sformatf("%s: count %0d with %0d kept words", where, count, closed_list.kept.size());
          closed_list.count = count;
          closed_list.overflow = overflow[0];
          lists.push_back(closed_list);
          closed_list = null;
        end

        default:
          return $sformatf("%s: unknown line", where);
      endcase
    end
    $fclose(fd);

    if (open_list != null || closed_list != null)
      return $sformatf("%s: last list is not closed by tlast and E", path);
    if (num_tiles < 0)
      return $sformatf("%s: no N line", path);
    if (lists.size() == 0)
      return $sformatf("%s: no list", path);
    return "";
  endfunction

endpackage
