# cut the first scan connection in the netlist
0,/\.SCD([^)]*)/s/\.SCD([^)]*)/.SCD()/
