# Scratch reading, not part of the flow (runs/clock-grt-1.rst): clock nets whose global-route guides run on M2 or
# M3 beyond pin access (a guide box longer than 1.2 um), and each layer's guide length over all clock nets.
# Run: openroad -python -exit runs/clock_grt_guides.py DB
import sys
from openroad import Design, Tech
tech=Tech(); d=Design(tech)
d.readDb(sys.argv[1])
b=d.getBlock()
n=0; bad=[]; tot={}
for net in b.getNets():
    if net.getSigType()!="CLOCK": continue
    n+=1
    low=0
    for g in net.getGuides():
        L=g.getLayer().getName(); bx=g.getBox(); l=max(bx.dx(),bx.dy())/1000
        tot[L]=tot.get(L,0)+l
        if L in("M2","M3") and l>1.2: low+=l
    if low>0: bad.append((low,net.getName(),len(net.getITerms())))
bad.sort(reverse=True)
print("clock nets",n,"with M2/M3 runs",len(bad),"total guide um",{k:round(v) for k,v in tot.items()})
for x in bad[:15]: print(x)
