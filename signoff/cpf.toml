# Lapwing CPF sign-off configuration, flat block cpf
include = "signoff/cpf.limits.toml"
design = "design.json"
patience = 4

# stage = "cts" (with -D) judges an earlier database copied to build/cpf, for the checks that need no routing
[vars]
stage = "final"

[files]
synth = "build/cpf/synth.v"
odb = "build/cpf/$stage.odb"
gds = "build/cpf/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpf_shift.sdc"]

# the kit's model of the tag RAM has other pin names than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.v"]

# The bump cells are the project's own, written by scripts/bump_map.py in the floorplan stage; the GDS rule
# rewrites their layout in the kit's unit. They hold only the M9 pad of their supply.
[[macro]]
name = "cpf_bump_vdd"
gds = "build/flow/cpf_bump_kit.gds"
lef = "build/flow/cpf_bump.lef"

[[macro]]
name = "cpf_bump_vss"
gds = "build/flow/cpf_bump_kit.gds"
lef = "build/flow/cpf_bump.lef"

[power]
workload = "test=peak"

# scan ports exist in the RTL but are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports carry no functional data. In func the chains are not stitched to
# anything the partners read, so they keep the half-period budgets of shift,
# on the clock of their chain.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 8 (IRQ_ENABLE[8]), and bits not listed ignore writes (Lapwing CPF interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cl*_req_flit[58]", "cl*_req_flit[59]", "cl*_req_flit[60]"]
reason = "the request ingress writes its own cluster number into tag[9:7] and ignores flit[60:58] as sent (Lapwing CPF interface, Formats)"

# constant read data
[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]",
         "apb_prdata[28]", "apb_prdata[29]"]
reason = "every register reads 0 at these bits, ID (0x43504601) and the LOG_HEAD record included (Lapwing CPF interface, Registers and Error log)"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_synchronizer.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the D of the first of two plain flops on clk, which give the core reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_synchronizer.first_stage", "handshake_reset_synchronizer.first_stage"]
modes = ["func"]
reason = "presetn is asynchronous and reaches only the D of the first of two plain flops, on pclk for the APB reset and on clk for the handshake reset"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["register_file.request"]
to = ["register_file.u_request_sync.first_stage"]
reason = "the APB request crosses from pclk to clk through a two-flop cpf_synchronizer, reset by the handshake reset"

[[crossing]]
scheme = "synchroniser"
from = ["register_file.acknowledge"]
to = ["register_file.u_acknowledge_sync.first_stage"]
reason = "the core's acknowledge crosses back from clk to pclk through a two-flop cpf_synchronizer, reset by the APB reset"

[[crossing]]
scheme = "qualified"
from = ["register_file.hold_address", "register_file.hold_write", "register_file.hold_data"]
reason = "address, write and write data are held from the request's rise until the synchronized acknowledge has fallen, and the core reads them only in the cycle in which the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["register_file.held_read_data", "register_file.held_error"]
reason = "read data and error are held by the core from its acknowledge until the next request, and the pclk side loads them into apb_prdata and apb_pslverr only when the synchronized acknowledge completes the access"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["register_file.u_error_log.irq"]
to = ["register_file.u_irq_sync.first_stage"]
reason = "the interrupt is a clk register that crosses to pclk through a two-flop cpf_synchronizer ahead of the apb_irq register"
