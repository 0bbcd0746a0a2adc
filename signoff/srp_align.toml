# ------------------------------------------------------------------
# srp_align.toml
# Sign-off configuration of the alignment-loss ECO
# ------------------------------------------------------------------

include = "signoff/srp.limits.toml"
design  = "eco/design.json"

# the patched RTL, model and bench are copies under build/eco/src
# (make eco-source), and the layout is the ECO's on release 1.3's
# final database
[files]
synth = "build/flow/results/ihp-sg13g2/srp/align/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/srp/align/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/srp/align/6_final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/srp_tb_macros.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/srp_tb_macros.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan outputs are tied low in the RTL, and the chains are stitched by location after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["out_data[13]", "out_data[14]", "out_data[15]"]
reason = "bits 15:13 of a result word are zero by the word format"

[[allow]]
what   = "unread_input"
names  = ["in_data[10]", "in_data[11]", "in_data[12]", "in_data[13]", "in_data[14]", "in_data[26]", "in_data[27]", "in_data[28]", "in_data[29]", "in_data[30]", "in_data[31]", "in_data[42]", "in_data[43]", "in_data[44]", "in_data[45]", "in_data[46]", "in_data[47]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]", "in_data[74]", "in_data[75]", "in_data[76]", "in_data[77]", "in_data[78]", "in_data[79]", "in_data[90]", "in_data[91]", "in_data[92]", "in_data[93]", "in_data[94]", "in_data[95]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "reserved record bits 14:10, and bit 15 of records 1 to 7, are ignored by the record format"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan, so both pins reach the flops directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.setup_request", "u_ring.u_bridge.setup_ack", "u_ring.u_bridge.setup_landed", "u_ring.u_bridge.status_request", "u_ring.u_node.status_ack"]
reason = "request and acknowledge toggles of the setup and status handshakes, and the setup-needed level"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset.sync_q", "u_ring.u_ring_reset_clk.sync_q"]
reason = "ring reset pin, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_clk.sync_q", "u_ring.u_main_reset.sync_q"]
reason = "main reset pin, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.held_threshold", "u_ring.u_node.held_pick_limit", "u_ring.u_node.held_valid", "u_ring.u_node.held_bist_run"]
reason = "held setup bus, captured when the synchronized request toggle changes"

# Bit 15 of the held word is a spare flop, known by its output net
[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_bridge.status_bus", "u_ring.status_bus"]
reason = "held status snapshot, captured when the synchronized status toggle changes"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"

# ------------------------------------------------------------------
# Frozen layout and ECO goals
# ------------------------------------------------------------------

# Metal only: every cell of release 1.3 stays where it is, fill too,
# and the patch is made of its spare cells
[frozen]
start  = "build/flow/results/ihp-sg13g2/srp/eco/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "the alignment-loss flag is made in metal only on the spare cells of release 1.3"

# From the plan (specification, section 6.5): the nets of ten spare
# cells, the tie nets that they leave, their clock, reset and scan
# nets and the three broken scan links
[[goal]]
figure = "nets_rerouted"
max    = 80

[[goal]]
figure = "setup_slack_ns"
min    = 0.15

# release 1.3's goal, which the ECO must keep
[[goal]]
figure = "power_mw"
max    = 102.4
