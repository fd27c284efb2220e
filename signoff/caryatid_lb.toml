include = "signoff/caryatid_lb.limits.toml"
design = "design.json"
# The top holds about 3 million cells with its fill: every tool of the sign-off run gets six times its time-out.
patience = 6

[vars]
port_views = "build/lb_port/views"

[files]
synth = "build/caryatid_lb/synth/caryatid_lb.v"
odb = "build/caryatid_lb/final/caryatid_lb.odb"
gds = "build/caryatid_lb/final/caryatid_lb.gds"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/caryatid_lb.full.sdc"]

[[mode]]
name = "park"
sdc = ["constraints/caryatid_lb.park.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caryatid_lb.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "lb_port"
lef = "$port_views/lb_port.lef"
gds = "build/lb_port/final/lb_port.gds"
lib = { slow = "$port_views/lb_port_ss.lib", typical = "$port_views/lb_port_tt.lib", fast = "$port_views/lb_port_ff.lib" }

# POWER
[power]
mode = "full"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_clk_sel"]
reason = "the core clock select is an outside pin, synchronized on clk_isp by the clock switch"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_root.u_switch.target", "u_clock_root.u_switch.isp_enable", "u_clock_root.u_switch.park_on"]
reason = "the switch's request and leg enables cross between clk_isp and clk_park, and the park state into the core domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset is synchronized on the core clock, and on clk_isp and clk_park for the switch"

[[crossing]]
scheme = "other"
from = ["rst_pix*_n"]
to = ["u_port*.rst_pix_n"]
reason = "each camera reset goes straight to its partition, which synchronizes it on the pixel clock; the partition's own sign-off checks that synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched on the placed database, so the chains reach the scan ports only there"
