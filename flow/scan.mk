# SCAN STITCHING
# Stitched on the placed database, so that chains follow placement. Reruns when the content of its inputs changes,
# with the hash stamps of the flow stages.
$(FOWEY_BUILD)/hash/scan.sha: $(FOWEY_BUILD)/5_place.odb $(FOWEY_SETUP) $(call fowey_script,scan) $(FOWEY_SDC) FORCE
	$(fowey_stamp)

$(FOWEY_BUILD)/5s_scan.odb: $(FOWEY_BUILD)/hash/scan.sha
	$(FOWEY_ENV) $(FOWEY_OPENROAD) -log $(FOWEY_BUILD)/5s_scan.log $(call fowey_script,scan)

$(FOWEY_BUILD)/scan_chains.txt: $(FOWEY_BUILD)/5s_scan.odb

.PHONY: scan
scan: $(FOWEY_BUILD)/5s_scan.odb
