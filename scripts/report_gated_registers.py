#!/usr/bin/env python3
# ==============================================================================
# report_gated_registers.py : registers and SRAM clock pins behind a gate
# ==============================================================================

import re
import sys

# Instances of a flat netlist: the driver of each net, the flops and the SRAMs
def parse(fn):
    text=open(fn).read()
    insts=re.findall(r'^\s*(sky130_\w+)\s+(\\?\S+)\s*\((.*?)\);',text,re.M|re.S)
    driver={}; flops=[]; macros=[]
    for cell,name,body in insts:
        pins=dict(re.findall(r'\.(\w+)\(([^()]*)\)',body))
        pins={k:v.strip() for k,v in pins.items()}
        short=cell.split('__')[-1] if '__' in cell else cell
        for out in ('X','Y','GCLK','Q','Q_N'):
            if out in pins and pins[out]:
                driver[pins[out]]=(short,name,pins)
        if re.match(r'(s?e?dfx|dfr|dfs|sdfx|sedfx|dfb|sdfr|sdfs|dfrtp|dfstp|dfxtp|edfx)',short):
            flops.append((name,pins.get('CLK','')))
        if cell.startswith('sky130_sram'):
            macros.append((name,pins.get('clk0',''),pins.get('clk1','')))
    return driver,flops,macros

# A clock pin is gated when its net leads back through tree cells to a gate
def gated(net,driver):
    for _ in range(64):
        if net not in driver: return False
        short,name,pins=driver[net]
        if 'dlclkp' in short: return True
        if re.match(r'(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|dlymetal)',short):
            net=pins.get('A',''); continue
        return False
    return False

if len(sys.argv) < 2:
    sys.exit('usage: report_gated_registers.py NETLIST...')
for fn in sys.argv[1:]:
    d,f,m=parse(fn)
    if not f or not m:
        sys.exit(f'{fn}: no flops or no SRAM read')
    g=sum(1 for n,c in f if gated(c,d))
    spare=sum(1 for n,c in f if n.startswith('spare'))
    gs=sum(1 for n,c in f if not n.startswith('spare') and gated(c,d))
    mp=sum(gated(c0,d)+gated(c1,d) for n,c0,c1 in m)
    print(fn, 'flops',len(f),'spare',spare,'gated',gs,'of',len(f)-spare,'share %.1f%%'%(100*gs/(len(f)-spare)),'macro clock pins gated',mp,'of',2*len(m))
