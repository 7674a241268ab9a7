# rxe_cluster after placement, on the routed partition's views
$(eval $(call layout_stages,rxe_cluster,$(CLUSTER),$(CLUSTER)/synth/rxe_cluster.v,$(CELL_LEFS) $(CLUSTER_MACRO_LEFS) $(SCAN)/views/rxe_scan.lef,cluster))
