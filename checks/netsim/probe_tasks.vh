// ============================================================================
// probe_tasks.vh : sampling and report of the four-state probes
// ============================================================================

// Probes below OUTPUTS are control outputs, the rest cone registers. The
// start value is taken after the first clock edge, before the reset acts.
task sample_probes(input integer cycle);
  integer index;
  begin
    for (index = 0; index < PROBES; index = index + 1) begin
      if (probe_value[index] !== 1'b0 && probe_value[index] !== 1'b1) begin
        if (probe_first_bad[index] < 0) begin
          probe_first_bad[index] = cycle;
        end
        probe_bad_count[index] = probe_bad_count[index] + 1;
      end
    end
  end
endtask

task report_probes(input integer first, input integer last);
  integer index;
  integer unknown;
  begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (probe_bad_count[index] == 0) begin
        $display("four-state %-18s start %b  value %b  known in cycles %0d to %0d  PASS",
                 probe_name[index], probe_start[index], probe_value[index], first, last);
      end else begin
        $display("four-state %-18s start %b  value %b  unknown in %0d cycles from cycle %0d  FAIL",
                 probe_name[index], probe_start[index], probe_value[index], probe_bad_count[index],
                 probe_first_bad[index]);
      end
    end
    unknown = 0;
    for (index = OUTPUTS; index < PROBES; index = index + 1) begin
      if (probe_bad_count[index] != 0) begin
        unknown = unknown + 1;
        if (unknown <= 8) begin
          $display("unknown register %0s from cycle %0d", probe_name[index], probe_first_bad[index]);
        end
      end
    end
    $display("four-state %-18s %0d registers, %0d unknown  %s",
             "cone", PROBES - OUTPUTS, unknown, unknown == 0 ? "PASS" : "FAIL");
  end
endtask
