# Bad input for the ECO stage's new-net line: a new net that a spare drives and nothing reads. The stage
# must refuse the change after its edits.
net u_registers/rev2_unloaded
disconnect spare_g01_inv_2 A
connect spare_g01_inv_2 A u_registers/_110_
connect spare_g01_inv_2 Y u_registers/rev2_unloaded
