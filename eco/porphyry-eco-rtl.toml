# Freeze ECO, function checks of the patched RTL

# signoff takes its working folder as the project's root, so this is run from
# inside the copy that eco/apply.sh makes, with the main checkout as main:
#
#   eco/apply.sh
#   cd build/eco/src && signoff run "$OLDPWD/eco/porphyry-eco-rtl.toml" \
#       -D main="$OLDPWD" --only bench --out build/signoff-eco-bench -j 4

include = "$main/signoff/porphyry.limits.toml"
design = "design.json"

[vars]
# the main checkout, absolute; build/ may be a link, so a relative path
# from the copy does not lead back to it
main = "give-the-main-checkout-with-D-main"

# macros, with the project's own behavioural models, from the patched copy
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
