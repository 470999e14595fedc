# equivalence of a revision: gatesyn writes the reference from the patched RTL and the job, which
# eqcheck runs from the revision's own folder
EQUIVALENCE_REVISION_SETUP = gatesyn tools/equivalence_revision.tcl
