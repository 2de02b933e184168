# Deliberate test bug: the RTL patch leaves ID at revision 1, so every bench
# run that reads ID must fail.
s/^+  localparam logic \[31:0\] ID_VALUE = 32'hC5AB0002;/+  localparam logic [31:0] ID_VALUE = 32'hC5AB0001;/
