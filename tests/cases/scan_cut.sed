s/\.SCD(scan_lockup_1_0_q)/.SCD(1'b0)/
