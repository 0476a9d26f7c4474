include = "signoff/rhc_top.shared.toml"

[[mode]]
name = "func"
sdc = ["constraints/rhc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhc_top.shift.sdc"]

# PARTITION
[[macro]]
name = "rhc_stripe"
lef = "build/rhc_stripe/final/rhc_stripe.lef"
gds = "build/rhc_stripe/final/rhc_stripe.gds"
lib = { slow = "build/rhc_stripe/final/rhc_stripe_slow.lib", typical = "build/rhc_stripe/final/rhc_stripe_typ.lib", fast = "build/rhc_stripe/final/rhc_stripe_fast.lib" }

# COVERAGE
[[coverage.exclude]]
module = "rhc_stencil"
text = ["if (half == 1'(HALVES - 1)) begin"]
reason = "with four stencil cells a word takes one cycle, so half stays 0 and the slot advances every cycle"
