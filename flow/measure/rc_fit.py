# Per-layer wire capacitance and resistance of an extraction, fitted by least
# squares against each net's routed length on each layer and its cuts.
# Usage: rc_fit.py FINAL.def FINAL.spef (the unscaled SPEF of the final
# stage). Prints the figures that flow/common/rc.tcl takes; nets under 20 um
# are left out, since pin access dominates them.
import re, sys, numpy as np
deff, spef = sys.argv[1], sys.argv[2]
layers = ['Metal1','Metal2','Metal3','Metal4','Metal5']
units = 1000; inn=False; name=None
L = {}; V = {}
with open(deff) as f:
    for line in f:
        if line.startswith('UNITS DISTANCE MICRONS'): units=int(line.split()[3])
        if line.startswith('NETS '): inn=True; continue
        if not inn: continue
        if line.startswith('END NETS'): break
        s=line.strip()
        if s.startswith('- '):
            name=s.split()[1]; L[name]=[0.0]*5; V[name]=[0]*5
        if name is None: continue
        m = re.search(r'(?:ROUTED|NEW) (Metal\d|TopMetal\d)\s+(.*)', s)
        if m:
            lay=m.group(1); rest=re.sub(r'RECT \([^)]*\)','',m.group(2))
            rest=re.sub(r'^\d+\s*','',rest)  # width for special
            pts=[]; last=None
            for p in re.findall(r'\(([^)]*)\)', rest):
                xy=p.split()
                x= last[0] if xy[0]=='*' else float(xy[0]); y= last[1] if xy[1]=='*' else float(xy[1])
                if last is not None and lay in layers:
                    L[name][layers.index(lay)] += (abs(x-last[0])+abs(y-last[1]))/units
                last=(x,y)
            vm = re.search(r'\)\s+(Via\d)\w*', rest)
            if vm:
                k=int(vm.group(1)[3])-1
                if 0<=k<5: V[name][k]+=1
        if s.endswith(';'): name=None
names={}; cap={}; res={}; cur=None; sec=None
with open(spef) as f:
    for line in f:
        if line.startswith('*NAME_MAP'): sec='map'; continue
        if sec=='map':
            p=line.split()
            if len(p)==2 and p[0].startswith('*') and p[0][1:].isdigit():
                names[p[0]]=p[1].replace('\\',''); continue
            if not line.startswith('*D_NET'): continue
            sec=None
        if line.startswith('*D_NET'):
            p=line.split(); cur=names.get(p[1],p[1]); cap[cur]=float(p[2]); res[cur]=0.0; sec='n'
        elif line.startswith('*RES'): sec='r'
        elif line.startswith('*CAP') or line.startswith('*CONN'): sec='o'
        elif line.startswith('*END'): cur=None
        elif sec=='r' and cur:
            p=line.split()
            if len(p)==4: res[cur]+=float(p[3])
keys=[n for n in L if n in cap and sum(L[n])>20]
A=np.array([L[n] for n in keys]); c=np.array([cap[n] for n in keys])*1000  # fF
r=np.array([res[n] for n in keys]); Vv=np.array([V[n] for n in keys])
print('nets', len(keys), 'length by layer (mm):', (A.sum(0)/1000).round(1))
cf,_,_,_=np.linalg.lstsq(A, c, rcond=None)
print('C fF/um by layer:', dict(zip(layers, cf.round(4))))
X=np.hstack([A, Vv])
rf,_,_,_=np.linalg.lstsq(X, r, rcond=None)
print('R ohm/um by layer:', dict(zip(layers, rf[:5].round(3))), 'ohm/via:', rf[5:].round(1))
