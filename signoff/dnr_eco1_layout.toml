# dnr after functional ECO 1 (stripe statistics), shared by the sign-off of each speed grade.
# Below the frozen table this file repeats signoff/dnr_layout.toml, whose settings hold for the
# ECO's layout unchanged, since included files cannot override each other's design and files.
design = "build/eco1/design.json"

# The synthesis-level netlist is release 1.1's synthesized netlist with the ECO's patch, as
# eco/eco1_netlist.tcl writes it. The patched RTL's own synthesis draws the lanes' multipliers
# otherwise, and sign-off's proof against it left 84 of their registers undecided.
[files]
synth = "build/eco1/synth_eco/dnr.v"
def = "build/eco1/layout/8_final.def"
gds = "build/eco1/layout/dnr.gds"

# The ECO's own bounds. No released cell moves or changes size. The cells added are at most the
# patch's 1,178 (after its tie cell), a buffer for each of the 177 shift hops that the new flops
# can bring (one before each of the 162 and one after each chain's run of 15), and four hold or
# repair buffers for each new flop (648): 2,003 in all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2003

# The ECO starts from release 1.1's routed database before fill, as make rebuilds it.
[frozen]
start = "build/layout/7_eco.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "Functional ECO 1 adds the stripe statistics unit and two registers to the read multiplexer, so logic and netlist change, and the unit's 162 flops and 11 clock gates are new clock tree sinks on released tree nets. Released cells keep their places, and the pins and outline are those of release 1.1. The released cells listed were removed: the read multiplexer's old logic, replaced by that of the patched synthesis, and the hold buffers and repair buffers of its old paths and of two scan hops that the new flops took over."
# Released cells that the ECO removed, written by eco/frozen_except.py from the ECO's change report
except = [
    "hold107610", "hold108034", "hold108045", "hold108047", "hold108050", "hold108052", "hold108056",
    "hold108059", "hold108065", "hold108068", "hold108070", "hold108072", "hold108073", "hold108079",
    "hold108080", "hold108191", "hold108418", "hold108421", "hold108422", "hold108429", "hold108430",
    "hold108438", "hold108441", "hold108442", "hold108449", "hold108452", "hold108455", "hold108457",
    "hold108460", "hold108464", "hold108467", "hold109613", "hold34185", "hold34186", "hold34189",
    "hold34190", "hold34253", "hold34254", "hold34255", "hold34256", "hold34267", "hold34268",
    "hold34275", "hold34276", "hold34280", "hold34288", "hold34305", "hold34310", "hold34311",
    "hold34317", "hold34546", "hold34547", "hold34682", "hold34683", "hold35897", "hold35898",
    "hold35905", "hold35906", "hold35979", "hold35980", "hold35993", "hold35994", "hold36027",
    "hold36028", "hold36043", "rebuffer10044", "rebuffer14704", "rebuffer2004", "rebuffer2005",
    "rebuffer2225", "rebuffer2358", "rebuffer2359", "rebuffer2360", "rebuffer2361", "rebuffer2362",
    "rebuffer2363", "rebuffer2369", "rebuffer2512", "rebuffer2513", "rebuffer6662", "rebuffer9520",
    "rebuffer9521", "rebuffer9522", "rebuffer9523", "u_regs._1209_", "u_regs._1234_", "u_regs._1273_",
    "u_regs._1274_", "u_regs._1275_", "u_regs._1276_", "u_regs._1277_", "u_regs._1278_", "u_regs._1279_",
    "u_regs._1280_", "u_regs._1281_", "u_regs._1282_", "u_regs._1283_", "u_regs._1284_", "u_regs._1285_",
    "u_regs._1286_", "u_regs._1287_", "u_regs._1288_", "u_regs._1289_", "u_regs._1290_", "u_regs._1291_",
    "u_regs._1292_", "u_regs._1293_", "u_regs._1294_", "u_regs._1295_", "u_regs._1296_", "u_regs._1297_",
    "u_regs._1298_", "u_regs._1299_", "u_regs._1300_", "u_regs._1301_", "u_regs._1302_", "u_regs._1303_",
    "u_regs._1304_", "u_regs._1305_", "u_regs._1306_", "u_regs._1307_", "u_regs._1308_", "u_regs._1309_",
    "u_regs._1310_", "u_regs._1311_", "u_regs._1312_", "u_regs._1313_", "u_regs._1314_", "u_regs._1315_",
    "u_regs._1316_", "u_regs._1317_", "u_regs._1318_", "u_regs._1319_", "u_regs._1320_", "u_regs._1321_",
    "u_regs._1322_", "u_regs._1323_", "u_regs._1324_", "u_regs._1325_", "u_regs._1326_", "u_regs._1327_",
    "u_regs._1328_", "u_regs._1329_", "u_regs._1330_", "u_regs._1331_", "u_regs._1332_", "u_regs._1333_",
    "u_regs._1334_", "u_regs._1335_", "u_regs._1336_", "u_regs._1337_", "u_regs._1338_", "u_regs._1339_",
    "u_regs._1340_", "u_regs._1341_", "u_regs._1342_", "u_regs._1343_", "u_regs._1344_", "u_regs._1345_",
    "u_regs._1346_", "u_regs._1347_", "u_regs._1348_", "u_regs._1349_", "u_regs._1350_", "u_regs._1351_",
    "u_regs._1352_", "u_regs._1353_", "u_regs._1354_", "u_regs._1355_", "u_regs._1356_", "u_regs._1357_",
    "u_regs._1358_", "u_regs._1359_", "u_regs._1360_", "u_regs._1361_", "u_regs._1362_", "u_regs._1363_",
    "u_regs._1364_", "u_regs._1365_", "u_regs._1366_", "u_regs._1367_", "u_regs._1368_", "u_regs._1369_",
    "u_regs._1370_", "u_regs._1371_", "u_regs._1372_", "u_regs._1373_", "u_regs._1374_", "u_regs._1375_",
    "u_regs._1376_", "u_regs._1377_", "u_regs._1378_", "u_regs._1379_", "u_regs._1380_", "u_regs._1381_",
    "u_regs._1382_", "u_regs._1383_", "u_regs._1384_", "u_regs._1385_", "u_regs._1386_", "u_regs._1387_",
    "u_regs._1388_", "u_regs._1389_", "u_regs._1390_", "u_regs._1391_", "u_regs._1392_", "u_regs._1393_",
    "u_regs._1394_", "u_regs._1395_", "u_regs._1614_", "u_regs._1615_", "u_regs._1616_", "u_regs._1617_",
    "u_regs._1618_", "u_regs._1620_", "u_regs._1621_", "u_regs._1622_", "u_regs._1623_", "u_regs._1624_",
    "u_regs._1625_", "u_regs._1626_", "u_regs._1627_", "u_regs._1628_", "u_regs._1629_", "u_regs._1630_",
    "u_regs._1631_", "u_regs._1632_", "u_regs._1633_", "u_regs._1634_", "u_regs._1635_", "u_regs._1636_",
    "u_regs._1637_", "u_regs._1638_", "u_regs._1639_", "u_regs._1640_", "u_regs._1641_", "u_regs._1642_",
    "u_regs._1643_", "u_regs._1644_", "u_regs._1645_", "u_regs._1646_", "u_regs._1647_", "u_regs._1648_",
    "u_regs._1649_", "u_regs._1650_", "u_regs._1651_", "u_regs._1652_", "u_regs._1653_", "u_regs._1654_",
    "u_regs._1655_", "u_regs._1656_", "u_regs._1657_", "u_regs._1658_", "u_regs._1659_", "u_regs._1660_",
    "u_regs._1661_", "u_regs._1662_", "u_regs._1663_", "u_regs._1664_", "u_regs._1665_", "u_regs._1666_",
    "u_regs._1667_", "u_regs._1668_", "u_regs._1669_", "u_regs._1670_", "u_regs._1671_", "u_regs._1672_",
    "u_regs._1673_", "u_regs._1674_", "u_regs._1675_", "u_regs._1676_", "u_regs._1677_", "u_regs._1678_",
    "u_regs._1679_", "u_regs._1680_", "u_regs._1681_", "u_regs._1682_", "u_regs._1683_", "u_regs._1684_",
    "u_regs._1685_", "u_regs._1686_", "u_regs._1687_", "u_regs._1688_", "u_regs._1689_", "u_regs._1690_",
    "u_regs._1691_", "u_regs._1692_", "u_regs._1693_", "u_regs._1694_", "u_regs._1695_", "u_regs._1696_",
    "u_regs._1697_", "u_regs._1698_", "u_regs._1699_", "u_regs._1700_", "u_regs._1701_", "u_regs._1702_",
    "u_regs._1703_", "u_regs._1704_", "u_regs._1705_", "u_regs._1706_", "u_regs._1707_", "u_regs._1708_",
    "u_regs._1709_", "u_regs._1710_", "u_regs._1711_", "u_regs._1712_", "u_regs._1713_", "u_regs._1714_",
    "u_regs._1715_", "u_regs._1716_", "u_regs._1717_", "u_regs._1718_", "u_regs._1719_", "u_regs._1720_",
    "u_regs._1721_", "u_regs._1722_", "u_regs._1723_", "u_regs._1724_", "u_regs._1725_", "u_regs._1726_",
    "u_regs._1727_", "u_regs._1728_", "u_regs._1729_", "u_regs._1730_", "u_regs._1731_", "u_regs._1732_",
    "u_regs._1733_", "u_regs._1734_", "u_regs._1735_", "u_regs._1736_", "u_regs._1737_", "u_regs._1738_",
    "u_regs._1739_", "u_regs._1740_", "u_regs._1741_", "u_regs._1742_", "u_regs._1743_", "u_regs._1744_",
    "u_regs._1745_", "u_regs._1746_", "u_regs._1747_", "u_regs._1748_", "u_regs._1749_", "u_regs._1750_",
    "u_regs._1751_", "u_regs._1752_", "u_regs._1753_", "u_regs._1754_", "u_regs._1755_", "u_regs._1756_",
    "u_regs._1757_", "u_regs._1758_", "u_regs._1759_", "u_regs._1760_", "u_regs._1761_", "u_regs._1762_",
    "u_regs._1763_", "u_regs._1764_", "u_regs._1765_", "u_regs._1766_", "u_regs._1767_", "u_regs._1768_",
    "u_regs._1769_", "u_regs._1770_", "u_regs._1771_", "u_regs._1772_", "u_regs._1773_", "u_regs._1774_",
    "u_regs._1775_", "u_regs._1776_", "u_regs._1777_", "u_regs._1778_", "u_regs._1779_", "u_regs._1780_",
    "u_regs._1781_", "u_regs._1782_", "u_regs._1783_", "u_regs._1784_", "u_regs._1785_", "u_regs._1786_",
    "u_regs._1787_", "u_regs._1788_", "u_regs._1789_", "u_regs._1790_", "u_regs._1791_", "u_regs._1792_",
    "u_regs._1793_", "u_regs._1794_", "u_regs._1795_", "u_regs._1796_", "u_regs._1797_", "u_regs._1798_",
    "u_regs._1799_", "u_regs._1800_", "u_regs._1801_", "u_regs._1802_", "u_regs._1803_", "u_regs._1804_",
    "u_regs._1805_", "u_regs._1806_", "u_regs._1807_", "u_regs._1808_", "u_regs._1809_", "u_regs._1810_",
    "u_regs._1811_", "u_regs._1812_", "u_regs._1813_", "u_regs._1814_", "u_regs._1815_", "u_regs._1816_",
    "u_regs._1817_", "u_regs._1818_", "u_regs._1819_", "u_regs._1820_", "u_regs._1821_", "u_regs._1822_",
    "u_regs._1823_", "u_regs._1824_", "u_regs._1825_", "u_regs._1826_", "u_regs._1827_", "u_regs._1828_",
    "u_regs._1829_", "u_regs._1830_", "u_regs._1831_", "u_regs._1832_", "u_regs._1833_", "u_regs._1834_",
    "u_regs._1835_", "u_regs._1836_", "u_regs._1837_", "u_regs._1838_", "u_regs._1839_", "u_regs._1840_",
    "u_regs._1841_", "u_regs._1842_", "u_regs._1843_", "u_regs._1844_", "u_regs._1845_", "u_regs._1846_",
    "u_regs._1847_", "u_regs._1848_", "u_regs._1849_", "u_regs._1850_", "u_regs._1851_", "u_regs._1852_",
    "u_regs._1853_", "u_regs._1854_", "u_regs._1855_", "u_regs._1856_", "u_regs._1857_", "u_regs._1858_",
    "u_regs._1859_", "u_regs._1860_", "u_regs._1861_", "u_regs._1862_", "u_regs._1863_", "u_regs._1864_",
    "u_regs._1865_", "u_regs._1866_", "u_regs._1867_", "u_regs._1868_", "u_regs._1869_", "u_regs._1870_",
    "u_regs._1871_", "u_regs._1872_", "u_regs._1873_", "u_regs._1874_", "u_regs._1875_", "u_regs._1876_",
    "u_regs._1877_", "u_regs._1878_", "u_regs._1879_", "u_regs._1880_", "u_regs._1881_", "u_regs._1882_",
    "u_regs._1883_", "u_regs._1884_", "u_regs._1885_", "u_regs._1886_", "u_regs._1887_", "u_regs._1888_",
    "u_regs._1889_", "u_regs._1890_", "u_regs._1891_", "u_regs._1892_", "u_regs._1893_", "u_regs._1894_",
    "u_regs._1895_", "u_regs._1896_", "u_regs._1897_", "u_regs._1898_", "u_regs._1899_", "u_regs._1900_",
    "u_regs._1901_", "u_regs._1902_", "u_regs._1903_", "u_regs._1904_", "u_regs._1905_", "u_regs._1906_",
    "u_regs._1907_", "u_regs._1908_", "u_regs._1909_", "u_regs._1910_", "u_regs._1911_", "u_regs._1912_",
    "u_regs._1913_", "u_regs._1914_", "u_regs._1915_", "u_regs._1916_", "u_regs._1917_", "u_regs._1918_",
    "u_regs._1919_", "u_regs._1920_", "u_regs._1921_", "u_regs._1922_", "u_regs._1923_", "u_regs._1924_",
    "u_regs._1925_", "u_regs._1926_", "u_regs._1927_", "u_regs._1928_", "u_regs._1929_", "u_regs._1930_",
    "u_regs._1931_", "u_regs._1932_", "u_regs._1933_", "u_regs._1934_", "u_regs._1935_", "u_regs._1936_",
    "u_regs._1937_", "u_regs._1938_", "u_regs._1939_", "u_regs._1940_", "u_regs._1941_", "u_regs._1942_",
    "u_regs._1943_", "u_regs._1944_", "u_regs._1945_", "u_regs._1946_", "u_regs._1947_", "u_regs._1948_",
    "u_regs._1949_", "u_regs._1950_", "u_regs._1951_", "u_regs._1952_", "u_regs._1953_", "u_regs._1954_",
    "u_regs._1955_", "u_regs._1956_", "u_regs._1957_", "u_regs._1958_", "u_regs._1959_", "u_regs._1960_",
    "u_regs._1961_", "u_regs._1962_", "u_regs._1963_", "u_regs._1964_", "u_regs._1965_", "u_regs._1966_",
    "u_regs._1967_", "u_regs._1968_", "u_regs._1969_", "u_regs._1970_", "u_regs._1971_", "u_regs._1972_",
    "u_regs._1973_", "u_regs._1974_", "u_regs._1975_", "u_regs._1976_", "u_regs._1977_", "u_regs._1978_",
    "u_regs._1979_", "u_regs._1980_", "u_regs._1981_", "u_regs._1982_", "u_regs._1983_", "u_regs._1984_",
    "u_regs._1985_", "u_regs._1986_", "u_regs._1987_", "u_regs._1988_", "u_regs._1989_", "u_regs._1990_",
    "u_regs._1991_", "u_regs._1992_", "u_regs._1993_", "u_regs._1994_", "u_regs._1995_", "u_regs._1996_",
    "u_regs._1997_", "u_regs._1998_", "u_regs._1999_", "u_regs._2000_", "u_regs._2001_", "u_regs._2002_",
    "u_regs._2003_", "u_regs._2004_", "u_regs._2005_", "u_regs._2006_", "u_regs._2007_", "u_regs._2010_",
    "u_regs._2011_", "u_regs._2012_", "u_regs._2013_", "u_regs._2014_", "u_regs._2015_", "u_regs._2016_",
    "u_regs._2017_", "u_regs._2018_", "u_regs._2019_", "u_regs._2020_", "u_regs._2021_", "u_regs._2022_",
    "u_regs._2023_", "u_regs._2024_", "u_regs._2025_", "u_regs._2026_", "u_regs._2027_", "u_regs._2028_",
    "u_regs._2029_", "u_regs._2030_", "u_regs._2031_", "u_regs._2032_", "u_regs._2033_", "u_regs._2034_",
    "u_regs._2035_", "u_regs._2036_", "u_regs._2037_", "u_regs._2038_", "u_regs._2039_", "u_regs._2040_",
    "u_regs._2041_", "u_regs._2042_", "u_regs._2043_", "u_regs._2044_", "u_regs._2045_", "u_regs._2046_",
    "u_regs._2047_", "u_regs._2048_", "u_regs._2049_", "u_regs._2050_", "u_regs._2051_", "u_regs._2052_",
    "u_regs._2053_", "u_regs._2054_", "u_regs._2055_", "u_regs._2056_", "u_regs._2057_", "u_regs._2058_",
    "u_regs._2059_", "u_regs._2060_", "u_regs._2061_", "u_regs._2062_", "u_regs._2063_", "u_regs._2064_",
    "u_regs._2065_", "u_regs._2066_", "u_regs._2067_", "u_regs._2068_", "u_regs._2069_", "u_regs._2070_",
    "u_regs._2071_", "u_regs._2072_", "u_regs._2073_", "u_regs._2074_", "u_regs._2075_", "u_regs._2076_",
    "u_regs._2077_", "u_regs._2078_", "u_regs._2079_", "u_regs._2080_", "u_regs._2081_", "u_regs._2082_",
    "u_regs._2083_", "u_regs._2084_", "u_regs._2085_", "u_regs._2086_", "u_regs._2087_", "u_regs._2088_",
    "u_regs._2089_", "u_regs._2090_", "u_regs._2091_", "u_regs._2092_", "u_regs._2093_", "u_regs._2094_",
    "u_regs._2095_", "u_regs._2096_", "u_regs._2097_", "u_regs._2098_", "u_regs._2099_", "u_regs._2100_",
    "u_regs._2101_", "u_regs._2102_", "u_regs._2103_", "u_regs._2104_", "u_regs._2105_", "u_regs._2106_",
    "u_regs._2107_", "u_regs._2108_", "u_regs._2109_", "u_regs._2110_", "u_regs._2113_", "u_regs._2114_",
    "u_regs._2115_", "u_regs._2116_", "u_regs._2117_", "u_regs._2118_", "u_regs._2119_", "u_regs._2120_",
    "u_regs._2121_", "u_regs._2122_", "u_regs._2123_", "u_regs._2124_", "u_regs._2125_", "u_regs._2126_",
    "u_regs._2127_", "u_regs._2128_", "u_regs._2129_", "u_regs._2130_", "u_regs._2131_", "u_regs._2132_",
    "u_regs._2133_", "u_regs._2134_", "u_regs._2135_", "u_regs._2136_", "u_regs._2137_", "u_regs._2138_",
    "u_regs._2139_", "u_regs._2140_", "u_regs._2141_", "u_regs._2142_", "u_regs._2143_", "u_regs._2170_",
    "u_regs._2171_", "u_regs._2172_", "u_regs._2173_", "u_regs._2174_", "u_regs._2175_", "u_regs._2176_",
    "u_regs._2177_", "u_regs._2178_", "u_regs._2179_", "u_regs._2180_", "u_regs._2181_", "u_regs._2182_",
    "u_regs._2183_", "u_regs._2184_", "u_regs._2185_", "u_regs._2186_", "u_regs._2187_", "u_regs._2188_",
    "u_regs._2189_", "u_regs._2202_",
]
# End of the removed cells

# The scan ports carry nothing in the functional mode, but once the chains are stitched they
# reach flops there. They are held to the stream budgets of core_clk, which the scan chains are on.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement. In the RTL scan_out is tied low and scan_in drives nothing."

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every AXI4-Lite response is OKAY, including those to unmapped addresses."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are 32 bits wide at word addresses, so the byte offset is not decoded."

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
         "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
         "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "No writable register has bits above 15, so the upper half word and its strobes are not stored."

[[coverage.exclude]]
module = "dnr_product_sum"
text = ["return coefficient(i) < 0 ? -coefficient(i) : coefficient(i);"]
reason = "The function runs on parameters only, and the one call left at run time, for the bias, passes negative coefficients alone."

[[coverage.exclude]]
module = "dnr_window_fetch"
text = ["if (offset_sum >= 4'd12) begin"]
reason = "At two lanes a batch steps four columns from a word offset of 0, 2 or 4, so the sum stays below 12, which only four lanes reach."

# The SoC feeds the block from flip-chip bumps on its M9 straps, not along their whole length.
# Each rail has a bump every 50 um in both directions, which gives 24 bumps a rail on this
# outline and about 15 mA a bump. The two rails share the columns and take alternate rows, so
# neighbouring bumps stand 25 um apart, and a 16 um pad leaves 9 um between pads. The pitch and
# the pad are the SoC's bump plan as assumed for this block, and the top-level owner must confirm
# them, since the SoC's own drop adds to the block's. A pad covers 16 um of every M9 strap of its
# rail beneath it, so each strap is fed along that length, in squares of the strap's width.
# scripts/power_sources.py writes the points from the final DEF, and they are written again
# whenever the outline or the M9 straps move.
[power]
sources.VDD = [
    ["M9", 11.660, 30.463], ["M9", 11.660, 32.463], ["M9", 11.660, 34.463], ["M9", 11.660, 36.463],
    ["M9", 11.660, 38.463], ["M9", 11.660, 40.463], ["M9", 11.660, 42.463], ["M9", 11.660, 44.463],
    ["M9", 17.660, 30.463], ["M9", 17.660, 32.463], ["M9", 17.660, 34.463], ["M9", 17.660, 36.463],
    ["M9", 17.660, 38.463], ["M9", 17.660, 40.463], ["M9", 17.660, 42.463], ["M9", 17.660, 44.463],
    ["M9", 23.660, 30.463], ["M9", 23.660, 32.463], ["M9", 23.660, 34.463], ["M9", 23.660, 36.463],
    ["M9", 23.660, 38.463], ["M9", 23.660, 40.463], ["M9", 23.660, 42.463], ["M9", 23.660, 44.463],
    ["M9", 11.660, 80.413], ["M9", 11.660, 82.413], ["M9", 11.660, 84.413], ["M9", 11.660, 86.413],
    ["M9", 11.660, 88.413], ["M9", 11.660, 90.413], ["M9", 11.660, 92.413], ["M9", 11.660, 94.413],
    ["M9", 17.660, 80.413], ["M9", 17.660, 82.413], ["M9", 17.660, 84.413], ["M9", 17.660, 86.413],
    ["M9", 17.660, 88.413], ["M9", 17.660, 90.413], ["M9", 17.660, 92.413], ["M9", 17.660, 94.413],
    ["M9", 23.660, 80.413], ["M9", 23.660, 82.413], ["M9", 23.660, 84.413], ["M9", 23.660, 86.413],
    ["M9", 23.660, 88.413], ["M9", 23.660, 90.413], ["M9", 23.660, 92.413], ["M9", 23.660, 94.413],
    ["M9", 11.660, 130.363], ["M9", 11.660, 132.363], ["M9", 11.660, 134.363], ["M9", 11.660, 136.363],
    ["M9", 11.660, 138.363], ["M9", 11.660, 140.363], ["M9", 11.660, 142.363], ["M9", 11.660, 144.363],
    ["M9", 17.660, 130.363], ["M9", 17.660, 132.363], ["M9", 17.660, 134.363], ["M9", 17.660, 136.363],
    ["M9", 17.660, 138.363], ["M9", 17.660, 140.363], ["M9", 17.660, 142.363], ["M9", 17.660, 144.363],
    ["M9", 23.660, 130.363], ["M9", 23.660, 132.363], ["M9", 23.660, 134.363], ["M9", 23.660, 136.363],
    ["M9", 23.660, 138.363], ["M9", 23.660, 140.363], ["M9", 23.660, 142.363], ["M9", 23.660, 144.363],
    ["M9", 11.660, 180.312], ["M9", 11.660, 182.312], ["M9", 11.660, 184.312], ["M9", 11.660, 186.312],
    ["M9", 11.660, 188.312], ["M9", 11.660, 190.312], ["M9", 11.660, 192.312], ["M9", 11.660, 194.312],
    ["M9", 17.660, 180.312], ["M9", 17.660, 182.312], ["M9", 17.660, 184.312], ["M9", 17.660, 186.312],
    ["M9", 17.660, 188.312], ["M9", 17.660, 190.312], ["M9", 17.660, 192.312], ["M9", 17.660, 194.312],
    ["M9", 23.660, 180.312], ["M9", 23.660, 182.312], ["M9", 23.660, 184.312], ["M9", 23.660, 186.312],
    ["M9", 23.660, 188.312], ["M9", 23.660, 190.312], ["M9", 23.660, 192.312], ["M9", 23.660, 194.312],
    ["M9", 59.660, 30.463], ["M9", 59.660, 32.463], ["M9", 59.660, 34.463], ["M9", 59.660, 36.463],
    ["M9", 59.660, 38.463], ["M9", 59.660, 40.463], ["M9", 59.660, 42.463], ["M9", 59.660, 44.463],
    ["M9", 65.660, 30.463], ["M9", 65.660, 32.463], ["M9", 65.660, 34.463], ["M9", 65.660, 36.463],
    ["M9", 65.660, 38.463], ["M9", 65.660, 40.463], ["M9", 65.660, 42.463], ["M9", 65.660, 44.463],
    ["M9", 71.660, 30.463], ["M9", 71.660, 32.463], ["M9", 71.660, 34.463], ["M9", 71.660, 36.463],
    ["M9", 71.660, 38.463], ["M9", 71.660, 40.463], ["M9", 71.660, 42.463], ["M9", 71.660, 44.463],
    ["M9", 59.660, 80.413], ["M9", 59.660, 82.413], ["M9", 59.660, 84.413], ["M9", 59.660, 86.413],
    ["M9", 59.660, 88.413], ["M9", 59.660, 90.413], ["M9", 59.660, 92.413], ["M9", 59.660, 94.413],
    ["M9", 65.660, 80.413], ["M9", 65.660, 82.413], ["M9", 65.660, 84.413], ["M9", 65.660, 86.413],
    ["M9", 65.660, 88.413], ["M9", 65.660, 90.413], ["M9", 65.660, 92.413], ["M9", 65.660, 94.413],
    ["M9", 71.660, 80.413], ["M9", 71.660, 82.413], ["M9", 71.660, 84.413], ["M9", 71.660, 86.413],
    ["M9", 71.660, 88.413], ["M9", 71.660, 90.413], ["M9", 71.660, 92.413], ["M9", 71.660, 94.413],
    ["M9", 59.660, 130.363], ["M9", 59.660, 132.363], ["M9", 59.660, 134.363], ["M9", 59.660, 136.363],
    ["M9", 59.660, 138.363], ["M9", 59.660, 140.363], ["M9", 59.660, 142.363], ["M9", 59.660, 144.363],
    ["M9", 65.660, 130.363], ["M9", 65.660, 132.363], ["M9", 65.660, 134.363], ["M9", 65.660, 136.363],
    ["M9", 65.660, 138.363], ["M9", 65.660, 140.363], ["M9", 65.660, 142.363], ["M9", 65.660, 144.363],
    ["M9", 71.660, 130.363], ["M9", 71.660, 132.363], ["M9", 71.660, 134.363], ["M9", 71.660, 136.363],
    ["M9", 71.660, 138.363], ["M9", 71.660, 140.363], ["M9", 71.660, 142.363], ["M9", 71.660, 144.363],
    ["M9", 59.660, 180.312], ["M9", 59.660, 182.312], ["M9", 59.660, 184.312], ["M9", 59.660, 186.312],
    ["M9", 59.660, 188.312], ["M9", 59.660, 190.312], ["M9", 59.660, 192.312], ["M9", 59.660, 194.312],
    ["M9", 65.660, 180.312], ["M9", 65.660, 182.312], ["M9", 65.660, 184.312], ["M9", 65.660, 186.312],
    ["M9", 65.660, 188.312], ["M9", 65.660, 190.312], ["M9", 65.660, 192.312], ["M9", 65.660, 194.312],
    ["M9", 71.660, 180.312], ["M9", 71.660, 182.312], ["M9", 71.660, 184.312], ["M9", 71.660, 186.312],
    ["M9", 71.660, 188.312], ["M9", 71.660, 190.312], ["M9", 71.660, 192.312], ["M9", 71.660, 194.312],
    ["M9", 113.660, 30.463], ["M9", 113.660, 32.463], ["M9", 113.660, 34.463], ["M9", 113.660, 36.463],
    ["M9", 113.660, 38.463], ["M9", 113.660, 40.463], ["M9", 113.660, 42.463], ["M9", 113.660, 44.463],
    ["M9", 119.660, 30.463], ["M9", 119.660, 32.463], ["M9", 119.660, 34.463], ["M9", 119.660, 36.463],
    ["M9", 119.660, 38.463], ["M9", 119.660, 40.463], ["M9", 119.660, 42.463], ["M9", 119.660, 44.463],
    ["M9", 113.660, 80.413], ["M9", 113.660, 82.413], ["M9", 113.660, 84.413], ["M9", 113.660, 86.413],
    ["M9", 113.660, 88.413], ["M9", 113.660, 90.413], ["M9", 113.660, 92.413], ["M9", 113.660, 94.413],
    ["M9", 119.660, 80.413], ["M9", 119.660, 82.413], ["M9", 119.660, 84.413], ["M9", 119.660, 86.413],
    ["M9", 119.660, 88.413], ["M9", 119.660, 90.413], ["M9", 119.660, 92.413], ["M9", 119.660, 94.413],
    ["M9", 113.660, 130.363], ["M9", 113.660, 132.363], ["M9", 113.660, 134.363], ["M9", 113.660, 136.363],
    ["M9", 113.660, 138.363], ["M9", 113.660, 140.363], ["M9", 113.660, 142.363], ["M9", 113.660, 144.363],
    ["M9", 119.660, 130.363], ["M9", 119.660, 132.363], ["M9", 119.660, 134.363], ["M9", 119.660, 136.363],
    ["M9", 119.660, 138.363], ["M9", 119.660, 140.363], ["M9", 119.660, 142.363], ["M9", 119.660, 144.363],
    ["M9", 113.660, 180.312], ["M9", 113.660, 182.312], ["M9", 113.660, 184.312], ["M9", 113.660, 186.312],
    ["M9", 113.660, 188.312], ["M9", 113.660, 190.312], ["M9", 113.660, 192.312], ["M9", 113.660, 194.312],
    ["M9", 119.660, 180.312], ["M9", 119.660, 182.312], ["M9", 119.660, 184.312], ["M9", 119.660, 186.312],
    ["M9", 119.660, 188.312], ["M9", 119.660, 190.312], ["M9", 119.660, 192.312], ["M9", 119.660, 194.312],
    ["M9", 161.660, 30.463], ["M9", 161.660, 32.463], ["M9", 161.660, 34.463], ["M9", 161.660, 36.463],
    ["M9", 161.660, 38.463], ["M9", 161.660, 40.463], ["M9", 161.660, 42.463], ["M9", 161.660, 44.463],
    ["M9", 167.660, 30.463], ["M9", 167.660, 32.463], ["M9", 167.660, 34.463], ["M9", 167.660, 36.463],
    ["M9", 167.660, 38.463], ["M9", 167.660, 40.463], ["M9", 167.660, 42.463], ["M9", 167.660, 44.463],
    ["M9", 173.660, 30.463], ["M9", 173.660, 32.463], ["M9", 173.660, 34.463], ["M9", 173.660, 36.463],
    ["M9", 173.660, 38.463], ["M9", 173.660, 40.463], ["M9", 173.660, 42.463], ["M9", 173.660, 44.463],
    ["M9", 161.660, 80.413], ["M9", 161.660, 82.413], ["M9", 161.660, 84.413], ["M9", 161.660, 86.413],
    ["M9", 161.660, 88.413], ["M9", 161.660, 90.413], ["M9", 161.660, 92.413], ["M9", 161.660, 94.413],
    ["M9", 167.660, 80.413], ["M9", 167.660, 82.413], ["M9", 167.660, 84.413], ["M9", 167.660, 86.413],
    ["M9", 167.660, 88.413], ["M9", 167.660, 90.413], ["M9", 167.660, 92.413], ["M9", 167.660, 94.413],
    ["M9", 173.660, 80.413], ["M9", 173.660, 82.413], ["M9", 173.660, 84.413], ["M9", 173.660, 86.413],
    ["M9", 173.660, 88.413], ["M9", 173.660, 90.413], ["M9", 173.660, 92.413], ["M9", 173.660, 94.413],
    ["M9", 161.660, 130.363], ["M9", 161.660, 132.363], ["M9", 161.660, 134.363], ["M9", 161.660, 136.363],
    ["M9", 161.660, 138.363], ["M9", 161.660, 140.363], ["M9", 161.660, 142.363], ["M9", 161.660, 144.363],
    ["M9", 167.660, 130.363], ["M9", 167.660, 132.363], ["M9", 167.660, 134.363], ["M9", 167.660, 136.363],
    ["M9", 167.660, 138.363], ["M9", 167.660, 140.363], ["M9", 167.660, 142.363], ["M9", 167.660, 144.363],
    ["M9", 173.660, 130.363], ["M9", 173.660, 132.363], ["M9", 173.660, 134.363], ["M9", 173.660, 136.363],
    ["M9", 173.660, 138.363], ["M9", 173.660, 140.363], ["M9", 173.660, 142.363], ["M9", 173.660, 144.363],
    ["M9", 161.660, 180.312], ["M9", 161.660, 182.312], ["M9", 161.660, 184.312], ["M9", 161.660, 186.312],
    ["M9", 161.660, 188.312], ["M9", 161.660, 190.312], ["M9", 161.660, 192.312], ["M9", 161.660, 194.312],
    ["M9", 167.660, 180.312], ["M9", 167.660, 182.312], ["M9", 167.660, 184.312], ["M9", 167.660, 186.312],
    ["M9", 167.660, 188.312], ["M9", 167.660, 190.312], ["M9", 167.660, 192.312], ["M9", 167.660, 194.312],
    ["M9", 173.660, 180.312], ["M9", 173.660, 182.312], ["M9", 173.660, 184.312], ["M9", 173.660, 186.312],
    ["M9", 173.660, 188.312], ["M9", 173.660, 190.312], ["M9", 173.660, 192.312], ["M9", 173.660, 194.312],
    ["M9", 209.660, 30.463], ["M9", 209.660, 32.463], ["M9", 209.660, 34.463], ["M9", 209.660, 36.463],
    ["M9", 209.660, 38.463], ["M9", 209.660, 40.463], ["M9", 209.660, 42.463], ["M9", 209.660, 44.463],
    ["M9", 215.660, 30.463], ["M9", 215.660, 32.463], ["M9", 215.660, 34.463], ["M9", 215.660, 36.463],
    ["M9", 215.660, 38.463], ["M9", 215.660, 40.463], ["M9", 215.660, 42.463], ["M9", 215.660, 44.463],
    ["M9", 221.660, 30.463], ["M9", 221.660, 32.463], ["M9", 221.660, 34.463], ["M9", 221.660, 36.463],
    ["M9", 221.660, 38.463], ["M9", 221.660, 40.463], ["M9", 221.660, 42.463], ["M9", 221.660, 44.463],
    ["M9", 209.660, 80.413], ["M9", 209.660, 82.413], ["M9", 209.660, 84.413], ["M9", 209.660, 86.413],
    ["M9", 209.660, 88.413], ["M9", 209.660, 90.413], ["M9", 209.660, 92.413], ["M9", 209.660, 94.413],
    ["M9", 215.660, 80.413], ["M9", 215.660, 82.413], ["M9", 215.660, 84.413], ["M9", 215.660, 86.413],
    ["M9", 215.660, 88.413], ["M9", 215.660, 90.413], ["M9", 215.660, 92.413], ["M9", 215.660, 94.413],
    ["M9", 221.660, 80.413], ["M9", 221.660, 82.413], ["M9", 221.660, 84.413], ["M9", 221.660, 86.413],
    ["M9", 221.660, 88.413], ["M9", 221.660, 90.413], ["M9", 221.660, 92.413], ["M9", 221.660, 94.413],
    ["M9", 209.660, 130.363], ["M9", 209.660, 132.363], ["M9", 209.660, 134.363], ["M9", 209.660, 136.363],
    ["M9", 209.660, 138.363], ["M9", 209.660, 140.363], ["M9", 209.660, 142.363], ["M9", 209.660, 144.363],
    ["M9", 215.660, 130.363], ["M9", 215.660, 132.363], ["M9", 215.660, 134.363], ["M9", 215.660, 136.363],
    ["M9", 215.660, 138.363], ["M9", 215.660, 140.363], ["M9", 215.660, 142.363], ["M9", 215.660, 144.363],
    ["M9", 221.660, 130.363], ["M9", 221.660, 132.363], ["M9", 221.660, 134.363], ["M9", 221.660, 136.363],
    ["M9", 221.660, 138.363], ["M9", 221.660, 140.363], ["M9", 221.660, 142.363], ["M9", 221.660, 144.363],
    ["M9", 209.660, 180.312], ["M9", 209.660, 182.312], ["M9", 209.660, 184.312], ["M9", 209.660, 186.312],
    ["M9", 209.660, 188.312], ["M9", 209.660, 190.312], ["M9", 209.660, 192.312], ["M9", 209.660, 194.312],
    ["M9", 215.660, 180.312], ["M9", 215.660, 182.312], ["M9", 215.660, 184.312], ["M9", 215.660, 186.312],
    ["M9", 215.660, 188.312], ["M9", 215.660, 190.312], ["M9", 215.660, 192.312], ["M9", 215.660, 194.312],
    ["M9", 221.660, 180.312], ["M9", 221.660, 182.312], ["M9", 221.660, 184.312], ["M9", 221.660, 186.312],
    ["M9", 221.660, 188.312], ["M9", 221.660, 190.312], ["M9", 221.660, 192.312], ["M9", 221.660, 194.312],
    ["M9", 263.660, 30.463], ["M9", 263.660, 32.463], ["M9", 263.660, 34.463], ["M9", 263.660, 36.463],
    ["M9", 263.660, 38.463], ["M9", 263.660, 40.463], ["M9", 263.660, 42.463], ["M9", 263.660, 44.463],
    ["M9", 269.660, 30.463], ["M9", 269.660, 32.463], ["M9", 269.660, 34.463], ["M9", 269.660, 36.463],
    ["M9", 269.660, 38.463], ["M9", 269.660, 40.463], ["M9", 269.660, 42.463], ["M9", 269.660, 44.463],
    ["M9", 263.660, 80.413], ["M9", 263.660, 82.413], ["M9", 263.660, 84.413], ["M9", 263.660, 86.413],
    ["M9", 263.660, 88.413], ["M9", 263.660, 90.413], ["M9", 263.660, 92.413], ["M9", 263.660, 94.413],
    ["M9", 269.660, 80.413], ["M9", 269.660, 82.413], ["M9", 269.660, 84.413], ["M9", 269.660, 86.413],
    ["M9", 269.660, 88.413], ["M9", 269.660, 90.413], ["M9", 269.660, 92.413], ["M9", 269.660, 94.413],
    ["M9", 263.660, 130.363], ["M9", 263.660, 132.363], ["M9", 263.660, 134.363], ["M9", 263.660, 136.363],
    ["M9", 263.660, 138.363], ["M9", 263.660, 140.363], ["M9", 263.660, 142.363], ["M9", 263.660, 144.363],
    ["M9", 269.660, 130.363], ["M9", 269.660, 132.363], ["M9", 269.660, 134.363], ["M9", 269.660, 136.363],
    ["M9", 269.660, 138.363], ["M9", 269.660, 140.363], ["M9", 269.660, 142.363], ["M9", 269.660, 144.363],
    ["M9", 263.660, 180.312], ["M9", 263.660, 182.312], ["M9", 263.660, 184.312], ["M9", 263.660, 186.312],
    ["M9", 263.660, 188.312], ["M9", 263.660, 190.312], ["M9", 263.660, 192.312], ["M9", 263.660, 194.312],
    ["M9", 269.660, 180.312], ["M9", 269.660, 182.312], ["M9", 269.660, 184.312], ["M9", 269.660, 186.312],
    ["M9", 269.660, 188.312], ["M9", 269.660, 190.312], ["M9", 269.660, 192.312], ["M9", 269.660, 194.312],
]
sources.VSS = [
    ["M9", 8.660, 5.488], ["M9", 8.660, 7.488], ["M9", 8.660, 9.488], ["M9", 8.660, 11.488],
    ["M9", 8.660, 13.488], ["M9", 8.660, 15.488], ["M9", 8.660, 17.488], ["M9", 8.660, 19.488],
    ["M9", 14.660, 5.488], ["M9", 14.660, 7.488], ["M9", 14.660, 9.488], ["M9", 14.660, 11.488],
    ["M9", 14.660, 13.488], ["M9", 14.660, 15.488], ["M9", 14.660, 17.488], ["M9", 14.660, 19.488],
    ["M9", 20.660, 5.488], ["M9", 20.660, 7.488], ["M9", 20.660, 9.488], ["M9", 20.660, 11.488],
    ["M9", 20.660, 13.488], ["M9", 20.660, 15.488], ["M9", 20.660, 17.488], ["M9", 20.660, 19.488],
    ["M9", 8.660, 55.438], ["M9", 8.660, 57.438], ["M9", 8.660, 59.438], ["M9", 8.660, 61.438],
    ["M9", 8.660, 63.438], ["M9", 8.660, 65.438], ["M9", 8.660, 67.438], ["M9", 8.660, 69.438],
    ["M9", 14.660, 55.438], ["M9", 14.660, 57.438], ["M9", 14.660, 59.438], ["M9", 14.660, 61.438],
    ["M9", 14.660, 63.438], ["M9", 14.660, 65.438], ["M9", 14.660, 67.438], ["M9", 14.660, 69.438],
    ["M9", 20.660, 55.438], ["M9", 20.660, 57.438], ["M9", 20.660, 59.438], ["M9", 20.660, 61.438],
    ["M9", 20.660, 63.438], ["M9", 20.660, 65.438], ["M9", 20.660, 67.438], ["M9", 20.660, 69.438],
    ["M9", 8.660, 105.388], ["M9", 8.660, 107.388], ["M9", 8.660, 109.388], ["M9", 8.660, 111.388],
    ["M9", 8.660, 113.388], ["M9", 8.660, 115.388], ["M9", 8.660, 117.388], ["M9", 8.660, 119.388],
    ["M9", 14.660, 105.388], ["M9", 14.660, 107.388], ["M9", 14.660, 109.388], ["M9", 14.660, 111.388],
    ["M9", 14.660, 113.388], ["M9", 14.660, 115.388], ["M9", 14.660, 117.388], ["M9", 14.660, 119.388],
    ["M9", 20.660, 105.388], ["M9", 20.660, 107.388], ["M9", 20.660, 109.388], ["M9", 20.660, 111.388],
    ["M9", 20.660, 113.388], ["M9", 20.660, 115.388], ["M9", 20.660, 117.388], ["M9", 20.660, 119.388],
    ["M9", 8.660, 155.338], ["M9", 8.660, 157.338], ["M9", 8.660, 159.338], ["M9", 8.660, 161.338],
    ["M9", 8.660, 163.338], ["M9", 8.660, 165.338], ["M9", 8.660, 167.338], ["M9", 8.660, 169.338],
    ["M9", 14.660, 155.338], ["M9", 14.660, 157.338], ["M9", 14.660, 159.338], ["M9", 14.660, 161.338],
    ["M9", 14.660, 163.338], ["M9", 14.660, 165.338], ["M9", 14.660, 167.338], ["M9", 14.660, 169.338],
    ["M9", 20.660, 155.338], ["M9", 20.660, 157.338], ["M9", 20.660, 159.338], ["M9", 20.660, 161.338],
    ["M9", 20.660, 163.338], ["M9", 20.660, 165.338], ["M9", 20.660, 167.338], ["M9", 20.660, 169.338],
    ["M9", 62.660, 5.488], ["M9", 62.660, 7.488], ["M9", 62.660, 9.488], ["M9", 62.660, 11.488],
    ["M9", 62.660, 13.488], ["M9", 62.660, 15.488], ["M9", 62.660, 17.488], ["M9", 62.660, 19.488],
    ["M9", 68.660, 5.488], ["M9", 68.660, 7.488], ["M9", 68.660, 9.488], ["M9", 68.660, 11.488],
    ["M9", 68.660, 13.488], ["M9", 68.660, 15.488], ["M9", 68.660, 17.488], ["M9", 68.660, 19.488],
    ["M9", 62.660, 55.438], ["M9", 62.660, 57.438], ["M9", 62.660, 59.438], ["M9", 62.660, 61.438],
    ["M9", 62.660, 63.438], ["M9", 62.660, 65.438], ["M9", 62.660, 67.438], ["M9", 62.660, 69.438],
    ["M9", 68.660, 55.438], ["M9", 68.660, 57.438], ["M9", 68.660, 59.438], ["M9", 68.660, 61.438],
    ["M9", 68.660, 63.438], ["M9", 68.660, 65.438], ["M9", 68.660, 67.438], ["M9", 68.660, 69.438],
    ["M9", 62.660, 105.388], ["M9", 62.660, 107.388], ["M9", 62.660, 109.388], ["M9", 62.660, 111.388],
    ["M9", 62.660, 113.388], ["M9", 62.660, 115.388], ["M9", 62.660, 117.388], ["M9", 62.660, 119.388],
    ["M9", 68.660, 105.388], ["M9", 68.660, 107.388], ["M9", 68.660, 109.388], ["M9", 68.660, 111.388],
    ["M9", 68.660, 113.388], ["M9", 68.660, 115.388], ["M9", 68.660, 117.388], ["M9", 68.660, 119.388],
    ["M9", 62.660, 155.338], ["M9", 62.660, 157.338], ["M9", 62.660, 159.338], ["M9", 62.660, 161.338],
    ["M9", 62.660, 163.338], ["M9", 62.660, 165.338], ["M9", 62.660, 167.338], ["M9", 62.660, 169.338],
    ["M9", 68.660, 155.338], ["M9", 68.660, 157.338], ["M9", 68.660, 159.338], ["M9", 68.660, 161.338],
    ["M9", 68.660, 163.338], ["M9", 68.660, 165.338], ["M9", 68.660, 167.338], ["M9", 68.660, 169.338],
    ["M9", 110.660, 5.488], ["M9", 110.660, 7.488], ["M9", 110.660, 9.488], ["M9", 110.660, 11.488],
    ["M9", 110.660, 13.488], ["M9", 110.660, 15.488], ["M9", 110.660, 17.488], ["M9", 110.660, 19.488],
    ["M9", 116.660, 5.488], ["M9", 116.660, 7.488], ["M9", 116.660, 9.488], ["M9", 116.660, 11.488],
    ["M9", 116.660, 13.488], ["M9", 116.660, 15.488], ["M9", 116.660, 17.488], ["M9", 116.660, 19.488],
    ["M9", 122.660, 5.488], ["M9", 122.660, 7.488], ["M9", 122.660, 9.488], ["M9", 122.660, 11.488],
    ["M9", 122.660, 13.488], ["M9", 122.660, 15.488], ["M9", 122.660, 17.488], ["M9", 122.660, 19.488],
    ["M9", 110.660, 55.438], ["M9", 110.660, 57.438], ["M9", 110.660, 59.438], ["M9", 110.660, 61.438],
    ["M9", 110.660, 63.438], ["M9", 110.660, 65.438], ["M9", 110.660, 67.438], ["M9", 110.660, 69.438],
    ["M9", 116.660, 55.438], ["M9", 116.660, 57.438], ["M9", 116.660, 59.438], ["M9", 116.660, 61.438],
    ["M9", 116.660, 63.438], ["M9", 116.660, 65.438], ["M9", 116.660, 67.438], ["M9", 116.660, 69.438],
    ["M9", 122.660, 55.438], ["M9", 122.660, 57.438], ["M9", 122.660, 59.438], ["M9", 122.660, 61.438],
    ["M9", 122.660, 63.438], ["M9", 122.660, 65.438], ["M9", 122.660, 67.438], ["M9", 122.660, 69.438],
    ["M9", 110.660, 105.388], ["M9", 110.660, 107.388], ["M9", 110.660, 109.388], ["M9", 110.660, 111.388],
    ["M9", 110.660, 113.388], ["M9", 110.660, 115.388], ["M9", 110.660, 117.388], ["M9", 110.660, 119.388],
    ["M9", 116.660, 105.388], ["M9", 116.660, 107.388], ["M9", 116.660, 109.388], ["M9", 116.660, 111.388],
    ["M9", 116.660, 113.388], ["M9", 116.660, 115.388], ["M9", 116.660, 117.388], ["M9", 116.660, 119.388],
    ["M9", 122.660, 105.388], ["M9", 122.660, 107.388], ["M9", 122.660, 109.388], ["M9", 122.660, 111.388],
    ["M9", 122.660, 113.388], ["M9", 122.660, 115.388], ["M9", 122.660, 117.388], ["M9", 122.660, 119.388],
    ["M9", 110.660, 155.338], ["M9", 110.660, 157.338], ["M9", 110.660, 159.338], ["M9", 110.660, 161.338],
    ["M9", 110.660, 163.338], ["M9", 110.660, 165.338], ["M9", 110.660, 167.338], ["M9", 110.660, 169.338],
    ["M9", 116.660, 155.338], ["M9", 116.660, 157.338], ["M9", 116.660, 159.338], ["M9", 116.660, 161.338],
    ["M9", 116.660, 163.338], ["M9", 116.660, 165.338], ["M9", 116.660, 167.338], ["M9", 116.660, 169.338],
    ["M9", 122.660, 155.338], ["M9", 122.660, 157.338], ["M9", 122.660, 159.338], ["M9", 122.660, 161.338],
    ["M9", 122.660, 163.338], ["M9", 122.660, 165.338], ["M9", 122.660, 167.338], ["M9", 122.660, 169.338],
    ["M9", 158.660, 5.488], ["M9", 158.660, 7.488], ["M9", 158.660, 9.488], ["M9", 158.660, 11.488],
    ["M9", 158.660, 13.488], ["M9", 158.660, 15.488], ["M9", 158.660, 17.488], ["M9", 158.660, 19.488],
    ["M9", 164.660, 5.488], ["M9", 164.660, 7.488], ["M9", 164.660, 9.488], ["M9", 164.660, 11.488],
    ["M9", 164.660, 13.488], ["M9", 164.660, 15.488], ["M9", 164.660, 17.488], ["M9", 164.660, 19.488],
    ["M9", 170.660, 5.488], ["M9", 170.660, 7.488], ["M9", 170.660, 9.488], ["M9", 170.660, 11.488],
    ["M9", 170.660, 13.488], ["M9", 170.660, 15.488], ["M9", 170.660, 17.488], ["M9", 170.660, 19.488],
    ["M9", 158.660, 55.438], ["M9", 158.660, 57.438], ["M9", 158.660, 59.438], ["M9", 158.660, 61.438],
    ["M9", 158.660, 63.438], ["M9", 158.660, 65.438], ["M9", 158.660, 67.438], ["M9", 158.660, 69.438],
    ["M9", 164.660, 55.438], ["M9", 164.660, 57.438], ["M9", 164.660, 59.438], ["M9", 164.660, 61.438],
    ["M9", 164.660, 63.438], ["M9", 164.660, 65.438], ["M9", 164.660, 67.438], ["M9", 164.660, 69.438],
    ["M9", 170.660, 55.438], ["M9", 170.660, 57.438], ["M9", 170.660, 59.438], ["M9", 170.660, 61.438],
    ["M9", 170.660, 63.438], ["M9", 170.660, 65.438], ["M9", 170.660, 67.438], ["M9", 170.660, 69.438],
    ["M9", 158.660, 105.388], ["M9", 158.660, 107.388], ["M9", 158.660, 109.388], ["M9", 158.660, 111.388],
    ["M9", 158.660, 113.388], ["M9", 158.660, 115.388], ["M9", 158.660, 117.388], ["M9", 158.660, 119.388],
    ["M9", 164.660, 105.388], ["M9", 164.660, 107.388], ["M9", 164.660, 109.388], ["M9", 164.660, 111.388],
    ["M9", 164.660, 113.388], ["M9", 164.660, 115.388], ["M9", 164.660, 117.388], ["M9", 164.660, 119.388],
    ["M9", 170.660, 105.388], ["M9", 170.660, 107.388], ["M9", 170.660, 109.388], ["M9", 170.660, 111.388],
    ["M9", 170.660, 113.388], ["M9", 170.660, 115.388], ["M9", 170.660, 117.388], ["M9", 170.660, 119.388],
    ["M9", 158.660, 155.338], ["M9", 158.660, 157.338], ["M9", 158.660, 159.338], ["M9", 158.660, 161.338],
    ["M9", 158.660, 163.338], ["M9", 158.660, 165.338], ["M9", 158.660, 167.338], ["M9", 158.660, 169.338],
    ["M9", 164.660, 155.338], ["M9", 164.660, 157.338], ["M9", 164.660, 159.338], ["M9", 164.660, 161.338],
    ["M9", 164.660, 163.338], ["M9", 164.660, 165.338], ["M9", 164.660, 167.338], ["M9", 164.660, 169.338],
    ["M9", 170.660, 155.338], ["M9", 170.660, 157.338], ["M9", 170.660, 159.338], ["M9", 170.660, 161.338],
    ["M9", 170.660, 163.338], ["M9", 170.660, 165.338], ["M9", 170.660, 167.338], ["M9", 170.660, 169.338],
    ["M9", 212.660, 5.488], ["M9", 212.660, 7.488], ["M9", 212.660, 9.488], ["M9", 212.660, 11.488],
    ["M9", 212.660, 13.488], ["M9", 212.660, 15.488], ["M9", 212.660, 17.488], ["M9", 212.660, 19.488],
    ["M9", 218.660, 5.488], ["M9", 218.660, 7.488], ["M9", 218.660, 9.488], ["M9", 218.660, 11.488],
    ["M9", 218.660, 13.488], ["M9", 218.660, 15.488], ["M9", 218.660, 17.488], ["M9", 218.660, 19.488],
    ["M9", 212.660, 55.438], ["M9", 212.660, 57.438], ["M9", 212.660, 59.438], ["M9", 212.660, 61.438],
    ["M9", 212.660, 63.438], ["M9", 212.660, 65.438], ["M9", 212.660, 67.438], ["M9", 212.660, 69.438],
    ["M9", 218.660, 55.438], ["M9", 218.660, 57.438], ["M9", 218.660, 59.438], ["M9", 218.660, 61.438],
    ["M9", 218.660, 63.438], ["M9", 218.660, 65.438], ["M9", 218.660, 67.438], ["M9", 218.660, 69.438],
    ["M9", 212.660, 105.388], ["M9", 212.660, 107.388], ["M9", 212.660, 109.388], ["M9", 212.660, 111.388],
    ["M9", 212.660, 113.388], ["M9", 212.660, 115.388], ["M9", 212.660, 117.388], ["M9", 212.660, 119.388],
    ["M9", 218.660, 105.388], ["M9", 218.660, 107.388], ["M9", 218.660, 109.388], ["M9", 218.660, 111.388],
    ["M9", 218.660, 113.388], ["M9", 218.660, 115.388], ["M9", 218.660, 117.388], ["M9", 218.660, 119.388],
    ["M9", 212.660, 155.338], ["M9", 212.660, 157.338], ["M9", 212.660, 159.338], ["M9", 212.660, 161.338],
    ["M9", 212.660, 163.338], ["M9", 212.660, 165.338], ["M9", 212.660, 167.338], ["M9", 212.660, 169.338],
    ["M9", 218.660, 155.338], ["M9", 218.660, 157.338], ["M9", 218.660, 159.338], ["M9", 218.660, 161.338],
    ["M9", 218.660, 163.338], ["M9", 218.660, 165.338], ["M9", 218.660, 167.338], ["M9", 218.660, 169.338],
    ["M9", 260.660, 5.488], ["M9", 260.660, 7.488], ["M9", 260.660, 9.488], ["M9", 260.660, 11.488],
    ["M9", 260.660, 13.488], ["M9", 260.660, 15.488], ["M9", 260.660, 17.488], ["M9", 260.660, 19.488],
    ["M9", 266.660, 5.488], ["M9", 266.660, 7.488], ["M9", 266.660, 9.488], ["M9", 266.660, 11.488],
    ["M9", 266.660, 13.488], ["M9", 266.660, 15.488], ["M9", 266.660, 17.488], ["M9", 266.660, 19.488],
    ["M9", 272.660, 5.488], ["M9", 272.660, 7.488], ["M9", 272.660, 9.488], ["M9", 272.660, 11.488],
    ["M9", 272.660, 13.488], ["M9", 272.660, 15.488], ["M9", 272.660, 17.488], ["M9", 272.660, 19.488],
    ["M9", 260.660, 55.438], ["M9", 260.660, 57.438], ["M9", 260.660, 59.438], ["M9", 260.660, 61.438],
    ["M9", 260.660, 63.438], ["M9", 260.660, 65.438], ["M9", 260.660, 67.438], ["M9", 260.660, 69.438],
    ["M9", 266.660, 55.438], ["M9", 266.660, 57.438], ["M9", 266.660, 59.438], ["M9", 266.660, 61.438],
    ["M9", 266.660, 63.438], ["M9", 266.660, 65.438], ["M9", 266.660, 67.438], ["M9", 266.660, 69.438],
    ["M9", 272.660, 55.438], ["M9", 272.660, 57.438], ["M9", 272.660, 59.438], ["M9", 272.660, 61.438],
    ["M9", 272.660, 63.438], ["M9", 272.660, 65.438], ["M9", 272.660, 67.438], ["M9", 272.660, 69.438],
    ["M9", 260.660, 105.388], ["M9", 260.660, 107.388], ["M9", 260.660, 109.388], ["M9", 260.660, 111.388],
    ["M9", 260.660, 113.388], ["M9", 260.660, 115.388], ["M9", 260.660, 117.388], ["M9", 260.660, 119.388],
    ["M9", 266.660, 105.388], ["M9", 266.660, 107.388], ["M9", 266.660, 109.388], ["M9", 266.660, 111.388],
    ["M9", 266.660, 113.388], ["M9", 266.660, 115.388], ["M9", 266.660, 117.388], ["M9", 266.660, 119.388],
    ["M9", 272.660, 105.388], ["M9", 272.660, 107.388], ["M9", 272.660, 109.388], ["M9", 272.660, 111.388],
    ["M9", 272.660, 113.388], ["M9", 272.660, 115.388], ["M9", 272.660, 117.388], ["M9", 272.660, 119.388],
    ["M9", 260.660, 155.338], ["M9", 260.660, 157.338], ["M9", 260.660, 159.338], ["M9", 260.660, 161.338],
    ["M9", 260.660, 163.338], ["M9", 260.660, 165.338], ["M9", 260.660, 167.338], ["M9", 260.660, 169.338],
    ["M9", 266.660, 155.338], ["M9", 266.660, 157.338], ["M9", 266.660, 159.338], ["M9", 266.660, 161.338],
    ["M9", 266.660, 163.338], ["M9", 266.660, 165.338], ["M9", 266.660, 167.338], ["M9", 266.660, 169.338],
    ["M9", 272.660, 155.338], ["M9", 272.660, 157.338], ["M9", 272.660, 159.338], ["M9", 272.660, 161.338],
    ["M9", 272.660, 163.338], ["M9", 272.660, 165.338], ["M9", 272.660, 167.338], ["M9", 272.660, 169.338],
]
