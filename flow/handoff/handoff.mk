# Hand-off: each level's views for the chip, before and after the kit-update ECO
#
# Included by the Makefile after the levels' and the ECO's rules. make handoff builds
# whatever is missing and copies, for each level and state, the GDS, the abstract, the
# Liberty views at SS, TT and FF, the netlist, the SPEF of each corner, the SDC of each
# mode and the pin order into $(BUILD)/handoff/LEVEL/STATE/, with a MANIFEST.txt that
# names each file, its source, the make target that wrote it and the commit. The
# views of the slice are those the top was built on; the SDCs are the level's own.

HANDOFF := $(BUILD)/handoff
handoff_corners := SS TT FF

# $(call handoff_views,FOLDER,BLOCK,STAGE): LEF, Liberty and SPEF of a views folder
handoff_views = lef=$(1)/$(2).lef=$(3) \
  $(foreach corner,$(handoff_corners),liberty_$(corner)=$(1)/$(2)_$(corner).lib=$(3) spef_$(corner)=$(1)/$(2)_$(corner).spef=$(3))

# $(call handoff_common,BLOCK): the constraints of each mode and the pin order
handoff_common = sdc_func=constraints/$(1).func.sdc=committed sdc_shift=constraints/$(1).shift.sdc=committed \
  pin_order=flow/$(1)/pin_order.txt=committed

handoff_slice_pre := gds=$(slice_dir)/final/vpf_slice.gds=gds-slice netlist=$(slice_dir)/final/vpf_slice.v=final-slice \
  $(call handoff_views,$(slice_views),vpf_slice,views-slice) $(call handoff_common,vpf_slice)
handoff_slice_post := gds=$(slice_eco)/final/vpf_slice.gds=kit-eco-gds-slice netlist=$(slice_eco)/final/vpf_slice.v=kit-eco-fill-slice \
  $(call handoff_views,$(slice_eco)/views,vpf_slice,kit-eco-views-slice) $(call handoff_common,vpf_slice)
handoff_top_pre := gds=$(top_dir)/final/vpf_top.gds=gds-top netlist=$(top_dir)/final/vpf_top.v=final-top \
  $(call handoff_views,$(top_views),vpf_top,views-top) $(call handoff_common,vpf_top)
handoff_top_post := gds=$(top_eco)/final/vpf_top.gds=kit-eco-gds-top netlist=$(top_eco)/final/vpf_top.v=kit-eco-fill-top \
  $(call handoff_views,$(top_eco)/views,vpf_top,kit-eco-views-top) $(call handoff_common,vpf_top)

# the files each set needs, built first by their own targets
handoff_sources = $(foreach item,$(1),$(word 2,$(subst =, ,$(item))))

.PHONY: handoff handoff-slice-pre handoff-slice-post handoff-top-pre handoff-top-post
handoff: handoff-slice-pre handoff-slice-post handoff-top-pre handoff-top-post

handoff-slice-pre: $(call handoff_sources,$(handoff_slice_pre))
	python3 flow/handoff/manifest.py --level vpf_slice --state pre_eco --out $(HANDOFF)/vpf_slice/pre_eco \
	  $(foreach item,$(handoff_slice_pre),--file $(item))

handoff-slice-post: $(call handoff_sources,$(handoff_slice_post))
	python3 flow/handoff/manifest.py --level vpf_slice --state post_eco --out $(HANDOFF)/vpf_slice/post_eco \
	  $(foreach item,$(handoff_slice_post),--file $(item))

handoff-top-pre: $(call handoff_sources,$(handoff_top_pre))
	python3 flow/handoff/manifest.py --level vpf_top --state pre_eco --out $(HANDOFF)/vpf_top/pre_eco \
	  $(foreach item,$(handoff_top_pre),--file $(item))

handoff-top-post: $(call handoff_sources,$(handoff_top_post))
	python3 flow/handoff/manifest.py --level vpf_top --state post_eco --out $(HANDOFF)/vpf_top/post_eco \
	  $(foreach item,$(handoff_top_post),--file $(item))

# each views session writes a corner's SPEF beside its Liberty view
$(slice_views)/vpf_slice_%.spef: $(slice_views)/vpf_slice_%.lib ;
$(slice_eco)/views/vpf_slice_%.spef: $(slice_eco)/views/vpf_slice_%.lib ;
$(top_views)/vpf_top_%.spef: $(top_views)/vpf_top_%.lib ;
$(top_eco)/views/vpf_top_%.spef: $(top_eco)/views/vpf_top_%.lib ;

# The manifest's writer must refuse a missing file and copy a present one whole.
.PHONY: handoff-selftest
handoff-selftest:
	@work=$(BUILD)/handoff_selftest; rm -rf $$work; mkdir -p $$work; \
	echo "one line" > $$work/present.txt; \
	if python3 flow/handoff/manifest.py --level selftest --state pre_eco --out $$work/out \
	    --file text=$$work/present.txt=selftest --file text=$$work/missing.txt=selftest >$$work/missing.log 2>&1; then \
	  echo "handoff-selftest: a missing file was not refused"; echo "0 passed, 1 failed"; exit 1; fi; \
	python3 flow/handoff/manifest.py --level selftest --state pre_eco --out $$work/out \
	  --file text=$$work/present.txt=selftest >$$work/present.log 2>&1 \
	  && cmp -s $$work/present.txt $$work/out/present.txt \
	  && grep -q "^text  present.txt  $$(sha256sum $$work/present.txt | cut -d' ' -f1)  9  " $$work/out/MANIFEST.txt \
	  || { echo "handoff-selftest: a present file was not copied and listed"; echo "0 passed, 1 failed"; exit 1; }; \
	echo "handoff-selftest: missing file refused, present file copied and listed"; echo "1 passed, 0 failed"
