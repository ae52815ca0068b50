# Scratch reading, not part of the flow (runs/clock-grt-1.rst): for every clock net of a database, its capacitance
# on placement parasitics against global-route parasitics at SS, by leaf and trunk nets.
# Run: openroad -python -exit runs/clock_grt_caps.py DB (from a checkout whose flow/settings.tcl matches DB)
import sys, statistics
from openroad import Design, Tech, Timing
tech=Tech(); d=Design(tech)
def tcl(c):
    r=d.evalTclString(f"catch {{{c}}} ::m")
    if r!="0": sys.exit(c+": "+d.evalTclString("set ::m"))
tcl("source " + __import__("os").path.join(__import__("os").path.dirname(__import__("os").path.abspath(__file__)), "..", "flow", "settings.tcl"))
tcl("read_cpf_libs [corner_libs SS]")
tcl(f"read_db {sys.argv[1]}")
tcl("set ::clock_tree_built 1"); tcl("read_sdc $func_sdc"); tcl("set_cpf_rc")
b=d.getBlock(); t=Timing(d)
corner=t.getCorners()[0]
nets=[n for n in b.getNets() if n.getSigType()=="CLOCK"]
def caps():
    return {n.getName(): t.getNetCap(n, corner, Timing.Max) for n in nets}
tcl("estimate_parasitics -placement"); pl=caps()
tcl("estimate_parasitics -global_routing"); gr=caps()
rows=[]
for n in nets:
    its=n.getITerms()
    leaf=any(i.isInputSignal() and i.getMTerm().getName()=="CLK" and not i.getInst().getMaster().getName().startswith("ICG") for i in its)
    bb=n.getTermBBox()
    p,g=pl[n.getName()],gr[n.getName()]
    if p>0: rows.append((g/p,leaf,len(its),(bb.dx()+bb.dy())/1000,p*1e15,g*1e15,n.getName()))
for kind in (True,False):
    r=[x[0] for x in rows if x[1]==kind]
    print("leaf" if kind else "trunk", len(r), "ratio grt/placement cap median %.2f p90 %.2f max %.2f"%(statistics.median(r), sorted(r)[int(.9*len(r))], max(r)))
rows.sort(reverse=True)
for x in rows[:12]: print("%.2f leaf=%s pins=%d hpwl=%.1f pl=%.1ffF gr=%.1ffF %s"%x)
