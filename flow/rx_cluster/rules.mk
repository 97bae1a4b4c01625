# Receive cluster top from its placement to the routed layout, included by the Makefile after the
# placement stages

# Scan chains, clock tree, routing, the ECO on the routed database and the final views
$(eval $(call layout_stage,rx_cluster,stitch,stitched,$(TOP)/placed.odb,flow/common/stitch.tcl flow/rx_cluster/settings.tcl $(TILE)/scan_chains.txt))
$(eval $(call layout_stage,rx_cluster,cts,cts,$(TOP)/stitched.odb,flow/rx_cluster/corners.tcl flow/rx_cluster/settings.tcl $(rx_cluster_MACRO_LIBS) $(subst _slow.lib,_fast.lib,$(filter %_slow.lib,$(rx_cluster_MACRO_LIBS)))))
$(eval $(call layout_stage,rx_cluster,route,routed,$(TOP)/cts.odb,flow/rx_cluster/corners.tcl flow/rx_cluster/settings.tcl flow/common/hooks.tcl tools/layout_hooks.tcl))
$(eval $(call layout_stage,rx_cluster,eco,eco,$(TOP)/routed.odb,flow/rx_cluster/corners.tcl flow/rx_cluster/settings.tcl flow/common/hooks.tcl tools/layout_hooks.tcl))
$(eval $(call layout_stage,rx_cluster,finish,final,$(TOP)/eco.odb,flow/rx_cluster/corners.tcl flow/common/hooks.tcl tools/layout_hooks.tcl))
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# Netlist with the scan chains stitched, for the equivalence steps
$(TOP)/stitched.v: $(TOP)/stitched.odb flow/rx_cluster/stitched_netlist.tcl
	$(call layout,rx_cluster,stitched_netlist)

# GDS, the routed DEF merged with the kit's cells and the tile's own layout; the SRAM has no layout
# in the kit and stays a black box of its LEF
TOP_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(rx_cluster_MACRO_LEFS)
TOP_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(TILE)/final.gds
$(TOP)/gds.stamp: FORCE | $(TOP)/final.odb $(TILE)/final.gds
	$(call stamp,$@,$(TOP)/final.def flow/common/gds.py $(TOP_GDS))
$(TOP)/final.gds: $(TOP)/gds.stamp
	klayout -zz -r flow/common/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd layout_def=$(TOP)/final.def -rd top=rx_cluster -rd gds="$(TOP_GDS)" -rd allow_empty='fakeram7_.*' \
	  -rd out=$@ > $(TOP)/gds.log 2>&1

# Picture of the routed top, drawn by OpenROAD from the DEF
$(TOP)/final_picture.stamp: FORCE | $(TOP)/final.odb
	$(call stamp,$@,$(TOP)/final.def flow/common/picture.tcl)
$(TOP)/final.png: $(TOP)/final_picture.stamp
	LEVEL=rx_cluster OUT=$(TOP) STAGE=final MACRO_LEFS="$(rx_cluster_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(TOP)/final_picture.log 2>&1

.PHONY: top-routed
top-routed: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png
