# B REVISION
# The frozen RTL with the B change applied to a copy. signoff/spc_b.toml
# reads it through design_b.json.
SPC_B := build/spc_b
$(SPC_B)/rtl/.patched: $(RTL) eco/spc_b.patch
	rm -rf $(SPC_B)/rtl
	mkdir -p $(SPC_B)
	cp -r rtl $(SPC_B)/rtl
	patch -s -p1 -d $(SPC_B) < eco/spc_b.patch
	touch $@

.PHONY: eco-rtl
eco-rtl: $(SPC_B)/rtl/.patched
