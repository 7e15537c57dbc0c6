# Bad input for the ECO stage's new-net line: a new net named like a net of the base. The stage must
# refuse the file before any edit.
net u_registers/_143_
disconnect spare_g01_inv_2 A
connect spare_g01_inv_2 A u_registers/_110_
connect spare_g01_inv_2 Y u_registers/_143_
